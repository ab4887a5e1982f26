Run 039: second clean make signoff of 3ebd811
=============================================

Run 039 is ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of
``5e51469``, whose design inputs are those of ``3ebd811`` (the commits
between them change only documents and run records), with its ``build``
link pointing at a new, empty folder. Threads were those of the Makefile,
as in run 038. It started at 10:35, ended at 13:04 (2 hours and 29
minutes, beside a CI run for its first 15 minutes) with exit 0, and built
both levels itself::

   SIGNOFF PASS fbc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fbc_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: every level and script passed

Its ``--record`` rewrote ``runs/signoff.csv`` with the same content as run
038's: ``git status`` in the clone showed no change. Its databases equal
run 038's byte for byte:

==========================================  ====================================
database                                    md5 in runs 038 and 039
==========================================  ====================================
lane ``6_final.odb``                        ``9234508ffaccb7fcc7c97442d25e222e``
top ``5_1_grt.odb``                         ``1948e4e174d1cafecffb087188e8ad0f``
top after the hold ECO, ``7_eco.odb``       ``97ddf1720082e4c85e1e5a94ac60dacb``
==========================================  ====================================

The hold ECO again found no scene missing hold and passed the top through
unchanged. The project scripts printed run 038's figures: flat timing setup
+20.8 ps at slow and hold +1.4 ps at fast, summed drop VDD 1.826%, VSS
2.068% and VDD_SENSOR 0.101%, SLVT 0 of 150,064 cells, and all ten scan
chains of the top and both of the lane.

Release runs
------------

On run 039's databases, in the same clone, ``signoff run CONFIG --release
--out DIR`` passed at both levels (the lane with four threads, 14:00 to
14:10; the top with eight, 13:56 to 14:18)::

   SIGNOFF PASS fbc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fbc_encoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's ``record`` check found its 16 figures equal to the committed
``runs/signoff.csv``. The top's configuration was ``signoff/fbc_encoder.toml``,
as the hold ECO reported ``repair none``.

The run's purpose is to show that run 038 repeats from committed files at
the Makefile's thread counts, and to give the release runs that run 038
lost. It makes no release: it ran with ``--record`` where the release
procedure asks for a plain ``make signoff`` (the record came out
unchanged), ``make handoff`` was not run on its databases (run 038's
hand-off stands, from equal databases), and no tag was made.
