.. ==============================================================
.. integration.rst  Oncilla-UTX integration notes
.. ==============================================================

=============================
Oncilla-UTX integration notes
=============================

1 Block
=======

The chip carries four copies of ``oncilla_utx``, one per scan pipeline,
between the page decompressor (west) and the predicate engine (east). Each
copy is one flat hard macro with its own power grid, clock tree and scan
chains.

1.1 Hand-off package
--------------------

``make handoff`` gathers what is handed over for each revision in
``build/handoff/<revision>``. It is made after the flow, the views
(``make flow-views``) and the whole sign-off have run on that revision. It
runs none of them, and it fails when one of their outputs is missing or
when the sign-off run read another DEF or GDS than the one handed over. The
table lists the package.

==============================  =================================================
File                            Contents
==============================  =================================================
``oncilla_utx.gds``             the routed block
``oncilla_utx.v``               final netlist, without supplies
``oncilla_utx.lef``             LEF abstract: die outline, every pin with its
                                layer and shape, blockages of the routing layers
``oncilla_utx_slow.lib``,       one Liberty cell each at SS, TT and FF, with the
``oncilla_utx_typical.lib``,    built clock tree's delays inside every arc
``oncilla_utx_fast.lib``
``oncilla_utx.spef``            routed parasitics from the flow's extraction
``oncilla_utx_func.sdc``,       the constraints of each mode as integration reads
``oncilla_utx_shift.sdc``       them (section 1.2)
``oncilla_utx_pins.csv``        pin placement (section 1.3)
``reports/``                    the sign-off's setup and hold paths, port budgets
                                by mode and corner, port skew, IR-drop report of
                                each rail and power, copied from its output
``manifest.txt``                every file with its size, sha256 and the commit
                                that wrote it
==============================  =================================================

Each Liberty view is written in a session that holds only its own corner's
libraries, so that no delay of another corner reaches it. The TT view is
the corner of the sign-off's power figure. The views carry no power
figures. The views are timed against the functional constraints less two
things that the chip supplies itself: the driving cell of the ports, which
a timing model would count into every arc, and the block's 5%
on-chip-variation derates. The SRAMs' derate for their typical-only views
stays inside the views. The test pins ``scan_en`` and ``test_mode`` have no
check against ``clk`` in the views, since the functional mode holds them at
0. ``scripts/views_check.py`` checks the views against the routed DEF each
time they are written, and ``scripts/handoff_check.py`` checks the package
(files, manifest sums, and the pins of the LEF, the DEF and the pin table).

1.2 Constraints
---------------

Each mode's SDC in the package is the committed constraint file less the
port driver and the block's derates, read into the routed block with the
clock tree built and written back by the timer, with times in ps. Every
port budget then stands as a plain ``set_input_delay`` or
``set_output_delay`` against one register clock pin near the mean clock
arrival (``-reference_pin``), so the file reads without the sign-off's
helper. The shift file holds ``scan_en`` and ``test_mode`` high. The
sign-off itself read the committed files with driver and derates, and its
port budgets at each corner are in ``reports/ports`` (in ns).

1.3 Pins
--------

``oncilla_utx_pins.csv`` has one row per pin shape, with its direction,
use, edge, order along the edge, layer, lower-left corner and size in um.
The order counts west and east pins from the south and north and south pins
from the west, so the north pins can be read off in their order. The
supplies are the M9 straps across the block, listed with the edge
``inside``.

2 Outline
=========

2.1 Base revision
-----------------

Utilization is the area of every placed instance (standard cells, taps and
macros, without filler) over the core area. The macros cover

- 8 x 16.72 x 84.0 = 11,235.8 um\ :sup:`2` of fold tables, and
- 4 x 33.25 x 46.8 = 6,224.4 um\ :sup:`2` of elastic buffer,

17,460.2 um\ :sup:`2` in all. The floorplan script adds the standard-cell
area of the synthesized netlist, the growth of the scan flip-flop swap and
the taps, divides by 0.44 and cuts a core 1.5 times as wide as it is tall.
The measured figures are in the run records and in the table of targets.

2.2 Narrow revision
-------------------

The narrow revision gives up a full-width strip along the north edge that
takes 8% of the area free for cells (core less macros). With the same width
``w`` the strip is ``0.08 (A_core - 17,460.2) / w`` tall, rounded up to the
placement grid. Taps take their share of the smaller core, so the narrow
revision starts about 2.7 points above the base, and the placed cell area
may grow by at most about 5% over the scan-inserted netlist if it is to end
at 48% or less. The base flow is held to the same growth, since both
revisions use one netlist.

3 Timing budgets
================

3.1 Stages
----------

Each register-to-register stage has 941 ps, less 28 ps of setup
uncertainty. The 5% late derate on cells and nets and the early derate on
the capturing clock take about 45 ps more, and clock-to-output and setup of
the scan flip-flops at the slow corner about 70 ps, which leaves about
800 ps for logic and wires.

3.2 Ports
---------

The table gives what each interface leaves inside the block, from the
external delays of the specification and the same overheads.

==================  ===============  ==============  =============================
Interface           Clock            External delay  Inside the block
==================  ===============  ==============  =============================
input stream        clk, 941 ps      380 ps          about 500 ps to the input
                                                     registers
output stream       clk, 941 ps      420 ps          about 450 ps from the output
                                                     registers
configuration       cfg_clk, 1,882   1,030 ps        about 820 ps
and status          ps
clk_phase, resets,  clk, 941 ps      40% (376 ps)    about 500 ps
scan
==================  ===============  ==============  =============================

Port delays are counted from the mean clock arrival at the registers, so a
copy of the block needs its clock pin driven with no more skew than the
chip's clock plan allows between the block and its neighbours.

3.3 Configuration clock
-----------------------

``clk_phase`` must come from the divider that clocks the configuration
fabric, launched high at each rising edge of the fabric's clock and low one
``clk`` cycle later (specification, section 3.1). The block's ``cfg_clk``
then rises with the fabric's clock, and the AXI4-Lite ports are timed against
it. The phase input is timed as a ``clk`` input with 40% of the cycle.

4 Power
=======

The supplies are VDD and VSS, with the block pins on M9 as feed points. The
static drop is held to 3% of the supply on each rail inside the block, at the
workload's power with 2.0 mW for each fold macro and 1.6 mW for each buffer
macro. The chip's grid must keep its own drop to the block pins within what
is left of the chip's budget, because the drops of the levels add.

5 Pins
======

Byte positions run from byte 0 at the south to byte 63 at the north on the
west pins, through the block and on the east pins. The stream pins lie in the
part of the west and east edges that the narrow revision keeps. The
configuration and status pins sit at the centre of the north edge, and
``clk`` at the centre of the south edge with the resets and scan pins beside
it. Signal pins use M4 to M7, and M8 and M9 carry power only.

6 Resets
========

Both resets are asynchronous at the pins and must be held low for at least
8 ``clk`` cycles (specification, section 3.2). Either may be applied alone.

7 Test
======

Shift runs at 100 MHz with ``scan_en`` and ``test_mode`` high. The sixteen
chains run from ``scan_in[i]`` to ``scan_out[i]`` and are balanced to within
one flip-flop. The kit's scan flip-flop has only an inverted output, so the
data of a chain is inverted at every second flip-flop, which the pattern
generator must take into account.
