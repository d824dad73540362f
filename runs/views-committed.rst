views-committed
---------------

Until now the chip team had to run the whole flow, about an hour for the
three revisions, before it could read the block's abstract. The small
hand-off views of the base and both revisions are now committed in
``views/aoa``, ``views/eco1`` and ``views/eco2``. They were built by ``make
views THREADS=8`` from the routed databases of a CI run of commit
``e593198`` on a clean clone (18 to 19 minutes for the three revisions) and
copied by ``make committed-views``.

The abstract, the timing models, the constraints, the pin order and the
timing reports do not change from build to build. Three builds of the views
from the same databases gave the same files byte for byte, apart from their
first lines, and a second build of the three layouts from scratch gave the
same routed databases, DEF files and netlists (equal SHA-256). The one line
that can change is the layout tool's stamp of its own name and version on
top of the abstract, the timing models and the SDC. Sign-off compares the
abstract and the SDC word by word, comments included, and a copy of the
committed abstract whose first line named another version of the tool
failed::

  fail views/aoa/aoa.lef: differs from build/aoa/views/aoa.lef

The views rule now replaces the comment lines on top of each view with one
line of its own that names the make target and the script, so a tool update
alone leaves the views as they are. The timing models are compared figure by
figure, which passes over comments and the ``date`` and ``comment``
attributes. A model with one ``cell_rise`` value raised by 2% failed::

  fail views/aoa/aoa_slow.lib: 1 entries differ from build/aoa/views/aoa_slow.lib: aoa/bus/ahb_hrdata[25]/timing/cell_rise/values (0.87479 against 0.85764)

The GDS and the SPEF files do change with every build. The GDS holds the
time at which it was written (856 bytes of 200 MB differed between two GDS
files of the same DEF), and each SPEF file holds the date of its
extraction. Neither is committed or compared, so the checksums of these
files in a manifest identify the files of one run only.

The new SPEF check (``scripts/views_spef_scale.tcl``) passed on all three
revisions. In a copy of the base's views, ``aoa_slow.spef`` with its unit
set back to 1 PF equalled ``aoa_typ.spef`` byte for byte, which also shows
that the three files share one extraction. The check failed on it with exit
status 1::

  aoa_slow.spef  1 PF        0.230230 1.000000       1554.108 1.000000    1.12
  Error: aoa_slow.spef has the unit 1 PF, and sign-off takes the nominal capacitance times 1.12 at slow
  SPEF SCALE FAIL

=================  ============  ============  ============  ===========  ============
Revision           Setup, func   Setup, shift  Hold, fast,   SPEF unit    ``rebuilt``
                   slow (ns)     slow (ns)     both modes    check        items
                                               (ns)
=================  ============  ============  ============  ===========  ============
base               +0.1769       +0.6511       +0.0207       pass         7 of 7
first revision     +0.1769       +0.6511       +0.0207       pass         7 of 7
second revision    +0.1720       +0.6510       +0.0214       pass         7 of 7
=================  ============  ============  ============  ===========  ============

Before this change the sign-off configurations had no ``[[rebuilt]]``
entry, and the release runs reported ``rebuilt`` as not applicable. Each
configuration now lists the abstract, the three timing models, the two SDC
files and the pin order, and ``signoff run --only rebuilt`` passed all 7
items for each revision. The slack figures are those of the timing reports
from the views alone, and agree with the release runs to the picosecond.

No whole sign-off run was made, so the IR-drop reports and the manifests
are not committed. ``scripts/views_ir.py`` and ``scripts/views_manifest.py``
were run only on a small test folder, not after a sign-off run.
