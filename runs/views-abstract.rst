views-abstract
--------------

The chip's antenna check sees only what the abstract LEF states at each pin,
so each pin must carry the gate area behind an input and the diffusion area
of the driver behind an output. ``scripts/lef_antenna.tcl`` reads the routed
database, sums for each pin's net the gate area of every cell input and the
diffusion area of every driver and diode from the kit's cell LEFs, and
compares the sums with the abstract. The abstract that ``write_abstract_lef``
writes already carries all of them, each gate area after an ``ANTENNAMODEL
OXIDE1`` line, so no line was added::

  antenna: 1054 signal pins, 655 with gate area, 395 with diffusion area, 17 with neither (nothing on the net)
  antenna: build/views-dev/signed/aoa.lef agrees with the routed database

==========================================  =====  ===============================================
Pins                                        Count  Antenna lines in the abstract
==========================================  =====  ===============================================
inputs into port buffers or delay cells     642    ``ANTENNAMODEL``, ``ANTENNAGATEAREA``
inputs that also have an antenna diode      13     ``ANTENNAMODEL``, ``ANTENNAGATEAREA``,
                                                   ``ANTENNADIFFAREA``
outputs, each from one buffer               382    ``ANTENNADIFFAREA``
``dsc_reserved[15:0]``, ``ahb_htrans[0]``   17     none, since the net reaches no cell
==========================================  =====  ===============================================

An input buffer sg13g2_buf_1 gives 0.1807 um2 of gate area, and the diode
sg13g2_antennanp 2.0154 um2 of diffusion. The unread inputs reach cells
only from the first late change on, whose own abstract then carries them.

The check fails on a bad input. A copy of the abstract without the gate
areas of ``dsc_valid`` and ``smp_data[0]``, without the model line of
``pos_tag[0]``, with half the diffusion area on ``rpt_valid`` and with one
shape of ``irq`` on a layer that the technology lacks gave::

  Error: dsc_valid: ANTENNAGATEAREA 0.0 in the abstract, 0.1807 on the net
  Error: pos_tag[0]: ANTENNAGATEAREA without ANTENNAMODEL
  Error: rpt_valid: ANTENNADIFFAREA 0.3543 in the abstract, 0.7086 on the net
  Error: smp_data[0]: ANTENNAGATEAREA 0.0 in the abstract, 0.1807 on the net
  Error: read_lef: [WARNING ODB-0176] error: undefined layer (Metal9) referenced
  Error: read_lef: [WARNING ODB-9706] build/views-dev/bad-signed/aoa.lef line 14522, pin irq of aoa has no shape.
  antenna: 6 faults in build/views-dev/bad-signed/aoa.lef

The good abstract reads in the layout tool after the technology LEF with no
warning. Not checked: the partial metal areas and the cumulative ratios that
the writer also puts in, and a chip-level antenna check with the abstract.
