corridor-40
-----------

After the route repair, global routing ended with 14 tracks over the
adjusted capacity on 14 gcell edges (Metal4 10, Metal2 3, Metal3 1), none
short of real tracks. The congestion report placed most markers in the west
bank's corridor (x = 14 to 22 um, y = 1,425 to 1,570 um), at capacity 7 and
usage 10, carrying the capture's data and sample-slot nets
(``u_capture.data_in``, ``u_capture.g_slot[k].west_samples``) up to the
write-data registers in the west bank's channels.

The corridor was widened from 30 to 40 um on both banks. Overflow fell to 6
tracks on 6 edges (9 markers), now one or two tracks an edge at the banks'
inner channel mouths (x = 785 to 842 um and 2,448 to 2,505 um). A second
try widened the macros' horizontal halo from 10 to 20 um to clear those
mouths; it gave 9 tracks on 9 edges and was taken back. Detailed routing
ended with no violation in all three runs, and the routed setup slack in
the flow's extraction was +0.30, +0.40 and +0.48 ns. CI counts the
markers, and the miss is listed as ``gr_overflow``.

The next RTL change (a DOUT clock gate for each macro) moved the placement,
and global routing then ended with 47 tracks over on 47 edges (Metal3 16,
Metal5 26, Metal2 4, Metal4 1; 115 markers), about 70 of them where the
west bank's channels meet its corridor (x = 14 and 29 um) and most of the
rest at the banks' inner mouths. Channels of 120 um in place of 110 gave 44
and were taken back. Detailed routing again ended with no violation, and
the whole sign-off run on this layout passed its routing check. The count
stands in ``signoff/pending`` with the layout of the commit that the README
names.
