macro-lead-step
---------------

The clock tree stage delays the register leaves until the macro clock pins
lead them by about 1.0 ns at slow. In one run the loop overshot: one
sg13g2_dlygate4sd3_1 moves the lead by about 0.6 ns, more than the loop's
0.1 ns tolerance, and the lead ended at 0.59 ns by the clock report. The
next tree gave 1.061 ns at slow and 0.459 ns at fast, inside the 0.8 to
1.2 ns that the clock report allows. The step is still coarse, and a later
tree can miss again. A finer delay cell for the last step is the fix.
