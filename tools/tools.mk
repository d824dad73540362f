# Commands of the synthesis, layout and equivalence tools. The Makefile and
# the flow scripts name none of them.

SYNTHESIS = gatesyn --run-record $(LOGS)/synth.record.json tools/synth.tcl
LAYOUT = laypnr -exit -threads $(THREADS)
EQUIVALENCE = tools/equiv.sh
EQUIVALENCE_GATES = tools/equiv_gates.sh
# the compare points that the checker left undecided, from its report
EQUIVALENCE_OPEN = tools/equiv_open.py

# own checks that run a Tcl script in the layout tool
CHECK = tools/layout_run.sh
