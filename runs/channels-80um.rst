channels-80um
-------------

The first floorplan on the full RTL had 80 um channels between facing macro
pairs and the banks flush with the west and east core edges. Global routing
overflowed by about 14,000 tracks, almost all at the channel mouths, where
each channel's 128 DOUT and 64 write data wires per macro meet the read
column and the north to south write data for the upper channels.

The channels were widened to 110 um and each bank moved 30 um in from its
core edge, with the corridor closed to cells, so that the north to south
wires have Metal2 and Metal4 tracks beside the bank. Overflow fell to 173
tracks over the adjusted capacity on 171 gcell edges, all of which still
had free tracks, and detailed routing ended with no marker. The bank grew
from about 1,409 to 1,529 um.
