.. ==============================================================
.. signoff_base.rst  Whole sign-off runs of the base revision
.. ==============================================================

=======================================
Run record: sign-off of the base layout
=======================================

1 Run on layout 8
=================

The whole sign-off command ran on the routed base layout of run 8
(commit 809f0d3), in both modes (func, shift) and at the SS, TT and FF
corners, with the workload's power and the static IR drop
(``signoff run signoff/oncilla_utx.toml -j 6 --record``, 4,912 s). It wrote
``runs/signoff.csv``. The verdict was:

::

   SIGNOFF FAIL oncilla_utx-base (not signed off): 27 passed; failed:
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
   record

The figures below are taken from its report. Paths that touch the SRAMs rest
on the kit's typical-only macro views, and the SRAMs' power on the
specification's figures, so those timing, power and drop figures are
estimates.

=====================  ===========================================================
Check                  Result
=====================  ===========================================================
slack                  setup +29.7 ps at SS (fold SRAM read to ``fold_code``),
                       hold +8.7 ps worst over all corners; 36 of 36 items
clocks                 port skew 16.5 ps at SS (limit 47.1), clock slew 26.9 ps
                       (limit 60)
electrical             **fail**: 41 pins over the 320 ps slew limit at SS, worst
                       355.2 ps, all on the ``scan_en`` tree in the crossbar;
                       capacitance passes
power                  94.16 mW on the workload at TT (58.7 mW of it in the
                       SRAMs, 19.7 mW in the clock tree)
ir                     VDD 1.96%, VSS 1.88% (limit 3%)
drc                    passes on 190 of 950 windows; 108,058 markers in 15 rules
                       that stock blocks break too, not judged
lvs                    passes; the SRAMs are black boxes, no device extracted
routing                0 opens, 0 shorts, 0 violations, no net above M7
equiv                  25,757 registers and 655 outputs proved equal to the
                       synthesized netlist
gatesim                the twelve runs pass on the synthesized and the routed
                       netlist from four start states each
coverage               lines 96.8% (1,377 of 1,423), branches 95.0% (569 of
                       599); no exclusion
mutants                passes; survivors 18, 93 and 99 (``mutants.rst``)
crossings              passes; the shift mode only shifts and was not searched
=====================  ===========================================================

Excerpt of the electrical check:

::

   fail slew/func/SS: 41 pins over; worst
        u_back.u_crossbar.shifted_s9[74][21]$_DFFE_PP_/SE 0.3552 ns (at most 0.32)
   slew/func/TT pass 0 pins over; worst ... 0.2787 ns (at most 0.32)

2 Slew on the scan-enable tree
==============================

The flow's own routed repair reported no pin at or over its limits on the
same layout, so the sign-off's extraction reads those long ``scan_en`` nets
up to 11% slower. Run 9 (commit d93a577) repaired slews to 15% under the
limit at placement and global routing (``SLEW_MARGIN``). A sign-off run of
the slack and electrical checks alone on its layout gave:

::

   fail slew/func/SS: 14 pins over; worst
        u_back.u_crossbar.shifted_s9[1][24]$_DFFE_PP_/SE 0.3338 ns (at most 0.32)
   PASS  slack        36 of 36 items passed

The routed repair, which comes last, then still works to the library's
320 ps. Run 10 holds it to 272 ps (``FLOW_ROUTED_SLEW``).

3 Run on layout 10
==================

The whole sign-off command ran again on layout 10 (commit b1ebde1), with
the same options (-j 7, 5,092 s). It rewrote ``runs/signoff.csv``:

::

   SIGNOFF FAIL oncilla_utx-base (not signed off): 27 passed; failed:
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
   record

=====================  ===========================================================
Check                  Result
=====================  ===========================================================
slack                  setup +34.2 ps at SS (fold SRAM read to ``fold_code``),
                       hold +5.8 ps worst (shift mode, FF, ``cfg_wdata[3]``);
                       36 of 36 items
clocks                 port skew 17.2 ps at SS (limit 47.1)
electrical             **fail**: 14 pins over the 320 ps slew limit at SS,
                       worst 333.8 ps, on one ``scan_en`` net in the crossbar
power                  93.28 mW on the workload at TT
ir                     VDD 1.97%, VSS 1.86% (limit 3%)
drc                    passes on 190 of 950 windows; 114,432 markers in 15 rules
                       that stock blocks break too, not judged
lvs, routing           pass; 0 of 181,157 signal nets open, 0 shorts
equiv, gatesim, rtl    pass
coverage               lines 96.8%, branches 95.0%; no exclusion
=====================  ===========================================================

The 14 pins are the same as on layout 9, so the routed repair had not
touched their net. The functional constraints hold ``scan_en`` at 0, and
the timer gives a constant net no slew, so neither repair saw the
scan-enable tree at all.

4 Layout 11
===========

Run 11 (commit 04a1037) sets ``scan_en`` free in the routed repair's own
session, which then mended 563 pins in place of 477. The slack and
electrical checks of the sign-off command alone, on layout 11:

::

   PASS  electrical   13 of 13 items passed, 1078 s
   PASS  slack        36 of 36 items passed, 1080 s
   figures: period_ns=0.941 setup_slack_ns=0.034163 hold_slack_ns=0.005265

The whole sign-off has not been run on layout 11. Its project checks on the
routed layout pass: utilization 47.45%, floorplan, SLVT 14.73%, scan shift
of all sixteen chains and the four-state reset run.

5 Layout 13
===========

Layout 13 (commit ca36ce9) is the netlist in which synthesis finds the
configuration clock and aims at 90% of the period (``placed_setup.rst``),
routed with the flow of run 11. The whole sign-off command ran on it with
the pending rows of commit ca36ce9 (-j 7, about 76 minutes):

::

   SIGNOFF FAIL oncilla_utx-base (not signed off): 27 passed; failed:
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
   record
   fail pending/slew/*/SS: nothing fails under the pending row
        oncilla_utx:electrical:slew/*/SS: remove the row

Every electrical item passed; the one failure was the slew row left in
``signoff/pending`` from layout 10. Commit 75ccb77 removes it.

=====================  ===========================================================
Check                  Result
=====================  ===========================================================
slack                  setup +46.1 ps at SS (fold SRAM read to ``fold_code``),
                       hold +8.7 ps worst (FF, ``u_staging.wr_data`` scan input);
                       36 of 36 items
clocks                 port skew 22.7 ps at SS (limit 47.1)
electrical             0 pins over in both modes and three corners; worst slew
                       265.3 ps at SS against 320, worst load 11.2 of 23.0 fF
power                  93.34 mW on the workload at TT
ir                     VDD 2.30%, VSS 1.92% (limit 3%)
drc                    passes on 190 of 950 windows; 112,444 markers in 15 rules
                       that stock blocks break too, not judged
lvs, routing           pass; 0 of 169,745 signal nets open, 0 shorts
equiv, gatesim, rtl    pass
coverage               lines 96.8%, branches 95.0%; no exclusion
=====================  ===========================================================

The whole run was then made again on the same layout files with the pending
rows of commit 75ccb77 (-j 7, about 75 minutes). It rewrote
``runs/signoff.csv``, with the same figures as the first run:

::

   PASS  electrical   13 of 13 items passed, 1682 s
   PASS  slack        36 of 36 items passed, 1685 s
   figures: ... cell_area_um2=24723 ... power_mw=93.34 period_ns=0.941
   setup_slack_ns=0.046086 hold_slack_ns=0.008655 ...
   SIGNOFF PASS oncilla_utx-base: 28 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

The base revision of layout 13 is signed off.

6 Layout 14
===========

Layout 14 (commit e264215; ``layout14.rst``) has the RTL change of commit
09aaac8, which brings placed setup within 47 ps, and a buffer on every
port. A first whole run on it, with the port buffers' first version, was
stopped after its structure check failed (``layout14.rst``, section 2). On
the files rebuilt with commit e264215 the whole sign-off ran at that commit
(-j 7, about 65 minutes) and rewrote the base rows of
``runs/signoff.csv``:

::

   PASS  structure    7 of 7 items passed, 80 s
   PASS  electrical   13 of 13 items passed, 1827 s
   PASS  slack        36 of 36 items passed, 1833 s
   figures: ... synth_cells=1.3575e+05 die_area_um2=91844 core_area_um2=90513
   cell_area_um2=24847 ... power_mw=92.712 period_ns=0.941
   setup_slack_ns=0.058795 hold_slack_ns=0.007053 ...
   SIGNOFF PASS oncilla_utx-base: 28 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

=====================  ===========================================================
Check                  Result
=====================  ===========================================================
slack                  setup +58.8 ps at SS (fold SRAM read to ``fold_code``),
                       hold +7.1 ps worst; 36 of 36 items
clocks                 port skew 14.4 ps at SS (limit 47.1)
electrical             0 pins over in both modes and three corners; worst slew
                       263.1 ps at SS against 320, worst load 13.3 of 23.0 fF;
                       port buffers: 0 ports meet logic without one
power                  92.71 mW on the workload at TT
ir                     VDD 2.36%, VSS 2.08% (limit 3%)
drc                    passes on 190 of 950 windows; 112,897 markers in 14 rules
                       that stock blocks break too, not judged
lvs, routing           pass
equiv, gatesim, rtl    pass
coverage               lines 96.8%, branches 95.0%; no exclusion
mutants                47 of 50 caught, survivors 18, 93 and 99
=====================  ===========================================================

Commit 23ecece then connects the port buffers' supplies where they are put
in, for the check after global placement. Rebuilt with it, the base
revision's final DEF and netlist are byte for byte the signed-off ones, and
its GDS differs only in the dates of its library and structure records
(compared record by record), so the sign-off stands for that commit too.
The base revision of layout 14 is signed off.
