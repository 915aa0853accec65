.. ==============================================================
.. first_placement.rst  Placed timing of the first netlists
.. ==============================================================

=================================
Run record: first placed timing
=================================

Run 1 placed the first full netlist on the derived outline (376.97 x
251.37 um core at 44%). Setup at the slow corner missed by 4.35 ns:

::

   worst negative slack         -4350.7 ps
   Startpoint: u_front.u_decoder.second$_DFFE_PP_
   Endpoint:   u_front.u_decoder.pass[51]$_DFFE_PP_

The path was the decoder's segment search, which built the running maximum
of shift plus drift as a chain over all 65 slots, about 495 gate levels.
The fix replaced the window condition by a sum of unit swings (the
specification, section 4.4), which is never looser than the real spread and
is a prefix sum compared with a threshold, about 16 gate levels. The
reference model took the same rule, and its pass counts still equal the
RTL's on every beat of the cases.

Run 2 (commit 51bb990) then gave:

::

   worst negative slack         -119.7 ps
   total negative slack         -73330.3 ps
   Startpoint: u_front.u_validator.form[48]$_DFFE_PP_
   Endpoint:   u_front.u_validator.out_record[29]$_DFFE_PP_
   Startpoint: u_back.window_top_s9[3]$_DFF_P_
   Endpoint:   u_back.u_crossbar.unit_code[1106]$_DFFE_PP_

=====  ========  =============  ==========
Run    WNS (ps)  TNS (ps)       Cells
=====  ========  =============  ==========
1      -4,350.7  -1,337,915.8   177,064
2      -119.7    -73,330.3      158,041
=====  ========  =============  ==========

The remaining paths are the validator's 32-bit first-error offset, built as
a ripple of full adders, and the fan-out of the crossbar's window base to
every candidate select. Both are RTL structure, and both are being changed
at the RTL rather than left to repair.
