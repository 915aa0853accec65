.. ==============================================================
.. interface.rst  Oncilla-UTX ports and registers
.. ==============================================================

=====================
Oncilla-UTX interface
=====================

1 Ports
=======

Every output port comes straight from a register, and every input port goes
straight into a register except ``out_tready`` (section 2.2). The table lists
the ports by interface.

=================  =====  ======  =========  ====================================================
Port               Width  Dir     Edge       Function
=================  =====  ======  =========  ====================================================
in_tvalid          1      in      west       input beat valid
in_tready          1      out     west       block accepts a beat
in_tdata           512    in      west       input bytes, byte ``p`` in bits ``8p+7:8p``
in_tkeep           64     in      west       kept bytes, contiguous from byte 0
in_tlast           1      in      west       last beat of a record
out_tvalid         1      out     east       output beat valid
out_tready         1      in      east       sink accepts a beat
out_tdata          512    out     east       output bytes
out_tkeep          64     out     east       kept bytes, contiguous from byte 0
out_tlast          1      out     east       last beat of a record
out_tuser          33     out     east       ``[32]`` error flag, ``[31:0]`` first error offset
cfg_awvalid        1      in      north      write address valid
cfg_awready        1      out     north      write address ready
cfg_awaddr         12     in      north      write byte address
cfg_wvalid         1      in      north      write data valid
cfg_wready         1      out     north      write data ready
cfg_wdata          32     in      north      write data
cfg_wstrb          4      in      north      write byte strobes
cfg_bvalid         1      out     north      write response valid
cfg_bready         1      in      north      write response ready
cfg_bresp          2      out     north      write response, always OKAY
cfg_arvalid        1      in      north      read address valid
cfg_arready        1      out     north      read address ready
cfg_araddr         12     in      north      read byte address
cfg_rvalid         1      out     north      read data valid
cfg_rready         1      in      north      read data ready
cfg_rdata          32     out     north      read data
cfg_rresp          2      out     north      read response, always OKAY
sts_busy           1      out     north      a record or table command in progress
sts_irq            1      out     north      an enabled interrupt status bit is set
clk                1      in      south      core clock, 941 ps
clk_phase          1      in      south      phase of the configuration fabric's clock
rst_n              1      in      south      core domain reset, active low
cfg_rst_n          1      in      south      configuration domain reset, active low
scan_en            1      in      south      scan shift enable
test_mode          1      in      south      test mode, opens every clock gate
scan_in            16     in      south      scan chain inputs
scan_out           16     out     south      scan chain outputs
=================  =====  ======  =========  ====================================================

The stream ports and ``clk_phase`` are timed on ``clk``. The ``cfg_`` and
``sts_`` ports are timed on ``cfg_clk``, the fabric's clock at the boundary.

2 Stream interfaces
===================

2.1 Input
---------

A beat is accepted in a ``clk`` cycle in which ``in_tvalid`` and
``in_tready`` are both high. ``in_tready`` is registered, and a two-entry
skid buffer takes the beats that arrive while a stage ahead is held.
``in_tready`` is low while the core domain is in reset and in the first cycle
after, while the elastic buffer or the record FIFO lacks room (specification,
section 5), while more than one beat waits in the elastic buffer
(specification, section 5), while more than 3 stage 3 cycles are owed, and
in the cycle after a beat that the port flags (specification, section 4.5).
Beats follow the rules of the specification, section 2.1.

2.2 Output
----------

A beat is transferred in a ``clk`` cycle in which ``out_tvalid`` and
``out_tready`` are both high. Once ``out_tvalid`` is high, the beat and
``out_tvalid`` stay unchanged until the transfer. ``out_tready`` enables the
output register's clock gate directly, so the register loads the next beat in
the cycle of a transfer. A registered copy of ``out_tready`` controls the
buffer reads, and the output side holds three beats besides the output
register, one for each read in flight when ``out_tready`` falls. Any pattern
of ``out_tready`` is allowed, including a single cycle low or high.

3 AXI4-Lite interface
=====================

Transfers are timed on ``cfg_clk``. The block serves one request at a time.

- A write is accepted when ``cfg_awvalid`` and ``cfg_wvalid`` are both high
  and no response is pending. ``cfg_awready`` and ``cfg_wready`` are then
  high together for one ``cfg_clk`` cycle, the cycle after the block sees
  both valid signals. ``cfg_bvalid`` rises in the next cycle and stays high
  until ``cfg_bready``.
- A read is accepted when ``cfg_arvalid`` is high and no response is
  pending. ``cfg_arready`` is high for one cycle, the cycle after the block
  sees ``cfg_arvalid``, and ``cfg_rvalid`` with ``cfg_rdata`` rises in the
  next cycle and stays until ``cfg_rready``.
- When a write and a read are both valid in the cycle in which the block
  chooses, the write is accepted first and the read after its response. A
  read therefore returns the value that the write left.
- Two requests to one register are served in the order in which they are
  accepted.
- ``cfg_wstrb`` selects the bytes written in read-write registers. A command
  register acts only when ``cfg_wstrb[0]`` is high. A write to
  ``IRQ_STATUS`` clears bits only when ``cfg_wstrb[0]`` is high.
- Every response is OKAY. A write to an unmapped or read-only address changes
  nothing, and a read of an unmapped or write-only address returns zero.
- Reads and writes of ``TABLE_CMD`` and of the counters are not accepted
  while the core domain is in reset. Their ready signals stay low until the
  core domain leaves reset.
- No request is accepted while the configuration domain is in reset, and a
  response that was pending is dropped. A request that the block saw before
  the configuration reset acts may still take effect, even when the master
  withdrew it as ``cfg_rst_n`` fell.

4 Registers
===========

4.1 Map
-------

Addresses are byte addresses of 32-bit registers. An address whose bits 1:0
are not zero is unmapped. Bits that no field names read 0 and ignore writes.
The table lists the map.

=======  =================  ======  ==========  ==============================================
Offset   Name               Access  Reset       Function
=======  =================  ======  ==========  ==============================================
0x000    ID                 RO      0x55545802  block identifier and version
0x004    CTRL               RW      0x0         ``[0]`` FOLD_EN, ``[1]`` UTF16
0x008    STATUS             RO      --          ``[0]`` BUSY, ``[1]`` CORE_RESET, ``[2]``
                                                TABLE_BUSY
0x00C    IRQ_STATUS         RW1C    0x0         ``[0]`` ERROR_RECORD, ``[1]`` TABLE_DONE
0x010    IRQ_ENABLE         RW      0x0         enables of IRQ_STATUS
0x020    TABLE_DATA0        RW      0x0         staged entry, way 0 (bits 31:0 of the set)
0x024    TABLE_DATA1        RW      0x0         staged entry, way 1
0x028    TABLE_DATA2        RW      0x0         staged entry, way 2
0x02C    TABLE_DATA3        RW      0x0         staged entry, way 3
0x030    TABLE_ADDR         RW      0x0         ``[7:0]`` SET, ``[10:8]`` LANE, ``[16]``
                                                ALL_LANES
0x034    TABLE_CMD          WO      --          ``[1:0]``: 1 write, 2 read
0x038    TABLE_RESULT       RO      0x0         ``[0]`` DONE, ``[1]`` CANCELLED
0x040    TABLE_RDATA0       RO      0x0         read-back, way 0
0x044    TABLE_RDATA1       RO      0x0         read-back, way 1
0x048    TABLE_RDATA2       RO      0x0         read-back, way 2
0x04C    TABLE_RDATA3       RO      0x0         read-back, way 3
0x080    CNT_IN_BEATS       RO      0x0         beats accepted
0x084    CNT_IN_RECORDS     RO      0x0         beats accepted with ``in_tlast``
0x088    CNT_OUT_BEATS      RO      0x0         beats transferred at the output
0x08C    CNT_OUT_RECORDS    RO      0x0         beats transferred with ``out_tlast``
0x090    CNT_ERROR_RECORDS  RO      0x0         records sent with the error flag
0x094    CNT_EXTRA_PASSES   RO      0x0         passes after the first of each beat
=======  =================  ======  ==========  ==============================================

The counters belong to the core domain. They wrap at ``2^32``, are cleared by
a core reset and are read without stopping. A configuration reset alone
leaves them as they are.

``CNT_EXTRA_PASSES`` counts every pass that stage 3 issues after the first
pass of a beat (specification, sections 4.3 and 8), so a beat that takes
``P`` passes adds ``P - 1``. A beat of one pass adds nothing, so a run of
peak-eligible text leaves it unchanged, and a UTF-16LE beat of ASCII adds one
when it holds more than 32 kept bytes.

The register and the version byte 0x02 of ``ID`` are new in release 1.2.
Releases 1.0 and 1.1 read ``ID`` as 0x55545801 and read 0 at 0x094, as at an
unmapped address, and a read of 0x094 there does not wait for a core reset.

4.2 Status and interrupt
------------------------

``STATUS.BUSY`` and ``sts_busy`` are high while a record has been accepted and
not wholly sent, or a table command is in progress. ``CORE_RESET`` is high
while the core domain is in reset. ``IRQ_STATUS.ERROR_RECORD`` is set when a
record leaves with its error flag high, and ``TABLE_DONE`` when a table
command completes. Writing 1 to a bit clears it. A set and a clear in the
same cycle leave the bit set. ``sts_irq`` is high while any bit of
``IRQ_STATUS & IRQ_ENABLE`` is set.

4.3 Mode
--------

``CTRL`` is sampled by the core domain at the first beat of every record
(specification, section 2.5). ``FOLD_EN`` is low after reset, because the
fold SRAMs power up unknown, and software sets it once the tables are
loaded.

4.4 Table commands
------------------

Software stages a 128-bit set in ``TABLE_DATA0`` to ``TABLE_DATA3`` and its
address in ``TABLE_ADDR``, then writes ``TABLE_CMD``. The command takes a
copy of the staged set and address when it is written, so the staging
registers may be rewritten at once. ``TABLE_BUSY`` is high from the command
until it completes. ``TABLE_RESULT`` reads 0 from the command's issue until
it completes. A command written while ``TABLE_BUSY`` is high is
ignored and leaves ``TABLE_RESULT`` as the previous command set it, so a
loader must wait for ``TABLE_BUSY`` to fall before the next command. The
values 0 and 3 of ``TABLE_CMD`` are ignored in the same way.

- A write (``TABLE_CMD`` = 1) writes the set to lane ``LANE``, or to every
  lane when ``ALL_LANES`` is set.
- A read (``TABLE_CMD`` = 2) reads set ``SET`` of lane ``LANE`` into
  ``TABLE_RDATA0`` to ``TABLE_RDATA3``. ``ALL_LANES`` is ignored.

The access takes the first ``clk`` cycle in which the target lanes have no
lookup. A lookup that reads the SRAM before that cycle sees the old set, and
one after it the new set. A command that has waited 16 cycles is given a
gap by the input throttle (specification, section 4.5). On completion
``TABLE_RESULT.DONE`` and ``IRQ_STATUS.TABLE_DONE`` are set. A core reset
that acts before the access is granted cancels the command:
``TABLE_RESULT`` then reads DONE and CANCELLED, and the SRAM is unchanged.
A command granted before the reset acts completes with DONE alone.

4.5 Requests that meet
----------------------

The table lists the outcome wherever two requests can meet on one address or
resource.

=============================================  =====================================================
Case                                           Outcome
=============================================  =====================================================
table write and lookups on one lane            lookups before the write cycle read the old set,
                                               later ones the new set
table read and lookups                         the read takes a cycle without a lookup, as a write
two AXI4-Lite requests to one register         served in acceptance order
AXI4-Lite write and read valid together        write first, the read returns the written value
TABLE_CMD while TABLE_BUSY                     ignored
TABLE_DATA written while a command waits       the command keeps its copy
buffer read and write on one macro pair        only after ``out_tready`` was low: read first and
                                               the write a cycle later from its write register,
                                               or write first and the read a cycle later when
                                               staging writes that pair in the next cycle; a
                                               read of the beat after a forwarded one follows
                                               the same rules on the other pair. With
                                               ``out_tready`` high every waiting beat lands from
                                               its write register (specification, section 4.6)
CTRL written in mid-record                     applies from the next record
core reset in mid-transfer                     records in flight discarded, counters cleared,
                                               CTRL and tables kept
configuration reset in mid-transfer            registers to reset values, pending response dropped,
                                               stream continues
access in the first cycle after a reset ends   accepted if the ready rule allows it: the input and
                                               the AXI4-Lite port accept from the second cycle after
                                               the synchronized reset is released
=============================================  =====================================================
