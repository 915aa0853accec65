.. ==============================================================
.. own_checks.rst  The project's layout checks on bad inputs
.. ==============================================================

=====================================
Run record: own checks on bad layouts
=====================================

Each of the project's layout scripts was run on the placed base layout of
commit 51bb990, where it passed, and on a copy broken on purpose, where it
must fail. The broken copy had one fold macro turned to ``E``, one scan
input reconnected to a data pin, and, for the pin comparison, ``in_tvalid``
moved up by 0.54 um. The utilization and SLVT scripts were given limits
below the measured figures. The failing lines were:

::

   FAIL macros/orientation: pins on a vertical edge, not ['u_back.g_lane[2].u_lane.u_ram.u_macro E']
   FAIL macros/overlap: no overlap, not ['u_back.g_lane[2].u_lane.u_ram.u_macro/u_back.g_lane[3].u_lane.u_ram.u_macro']
   FAIL scan/chains: 16 chains traced; ['chain 6 at net _00001_: 0 scan inputs', 'chain 6 does not reach scan_out[6]']
   FAIL scan/balance: lengths 794 to 1608
   FAIL scan/coverage: 24902 of 25715 flip-flops on a chain
   UTILIZATION FAIL 45.24% (allowed 0.0 to 44.0)
   SLVT FAIL 14.27% of instances (limit 5.0%)
   in_tvalid: base ('west', 'M4', 0.042, 3.276), narrow ('west', 'M4', 0.042, 3.816)
   PINS FAIL 1229 west, east and south pins compared, 1 differ

On the unbroken layout all of them passed: utilization 45.24%, SLVT 14.27%
of instances, sixteen chains of 1,607 flip-flops with all 25,715 on a chain.

Two faults of the scripts were found on the real layout first and fixed:
the chain tracer did not follow the port buffers that the flow inserts, and
the macro overlap test counted abutting macros as overlapping by a rounding
error.

Views check
===========

``scripts/views_check.py`` (run by ``make flow-views``) was run on the views
of layout 13 (commit ca36ce9, base revision), where it passed all 15 items,
and on bad inputs: the slow view given twice, as if the fast view had taken
the slow corner's delays; a copy of the LEF without the ``in_tvalid`` pin; a
copy with the narrow revision's height; no list of unchecked inputs; and a
missing LEF. The failing lines were:

::

   FAIL lib/corners: fast clock-to-output below slow on 0 of 667 outputs; not below: ['cfg_arready', 'cfg_awready', 'cfg_bvalid', 'cfg_rdata[0]', 'cfg_rdata[10]']
   FAIL lef/pins: 1338 of 1339; missing ['in_tvalid'], extra []
   FAIL lef/size: ('370.278', '231.39') against die 370.278 x 247.590
   FAIL lib/oncilla_utx_slow/inputs: without a clk check: ['scan_en', 'test_mode']; not named as unchecked: ['scan_en', 'test_mode']
   FAIL read: [Errno 2] No such file or directory: 'none.lef'

Its first run on real views failed on the four AXI4-Lite response outputs,
which are tied to OKAY and have no clock arc; the check now takes the
constant outputs that the sign-off configuration allows.

Constraints in synthesis
========================

The synthesis target fails when synthesis reports a constraint line that it
could not apply (commit 6283339). On a scratch copy of the repository with
the functional constraints of commit 04a1037, ``make flow-synth`` printed
the two warnings on the unmatched ``cfg_clk`` source pin and:

::

   FAIL: synthesis could not apply the constraints above

and left no netlist; with the current constraints the log holds no such
line.

Port buffers
============

``flow/port_buffers.tcl`` lists the ports that meet a cell other than a
buffer or inverter. Run on the placed database of the narrow revision of
layout 13 (the stitch step's output), it listed 33 ports: ``cfg_rst_n``,
whose only load was the first stage of its synchronizer, and all 32 scan
ports; after its insertion on a copy of that database it listed none. The
final check built on it (``flow/write_final.tcl``, commit 951cb39) was run
on that revision's routed database and stopped with an exit status of 1 on
the two ports that the sign-off had failed:

::

   [ERROR FLW-0943] Ports meet logic without a buffer in the routed layout:
   {cfg_rst_n {u_clocking.u_cfg_sync.first$_DFF_P_} D}
   {{scan_out[9]} {u_back.stage_pass\[9\]\[2\]$_DFFE_PP_} QN}

On layout 14 it passes on both revisions. Its first run there stopped on a
clock inverter (``CKINVDCx16``) at ``scan_in[8]``, which the check did not
then take for an inverter; the sign-off's own port check passed that port.
