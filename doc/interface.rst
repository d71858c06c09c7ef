Carrier tracking engine: interface
==================================

This is what is seen at the engine's ports and registers. The algorithms
and the latencies are in the plan (``plan.rst``).

Top ports
---------

=================== ===== ======== ======================================================
Port                Dir   Clock    Function
=================== ===== ======== ======================================================
``clk``             in             core clock, 800 MHz
``rst_n``           in    async    core reset, low active
``clk_axi``         in             AXI4-Lite clock, 400 MHz, ``clk`` divided by two
``axi_rst_n``       in    async    AXI reset, low active
``smp_data[31:0]``  in    clk      eight complex 2-bit samples
``smp_valid``       in    clk      ``smp_data`` holds a word; there is no backpressure
``meas_data[63:0]`` out   clk      measurement record
``meas_valid``      out   clk      ``meas_data`` holds a record
``meas_ready``      in    clk      the receiver takes the record
``s_axi_*``         both  clk_axi  AXI4-Lite slave, 16-bit address, 32-bit data
``scan_en``         in             scan shift enable
``test_mode``       in             bypasses the reset synchronizers for test
``scan_in[7:0]``    in             scan chain inputs
``scan_out[7:0]``   out            scan chain outputs
=================== ===== ======== ======================================================

The AXI4-Lite ports are ``s_axi_awaddr[15:0]``, ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_araddr[15:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid`` and ``s_axi_rready``. There are no protection signals.

The slave handles one request at a time. It takes a write when both
``AWVALID`` and ``WVALID`` are high, and asserts ``AWREADY`` and ``WREADY``
together. When the slave is idle and a write and a read are both waiting,
the write goes first. A write with ``WSTRB`` other than ``4'hF`` changes
nothing and answers SLVERR. A write to a read-only register changes nothing
and answers OKAY. Addresses are byte addresses of 32-bit registers, and
bits [1:0] are ignored. An address that holds no register answers SLVERR,
and a read of one returns 0. Outside an AXI reset, ``BVALID`` or ``RVALID``
rises within 20 ``clk_axi`` cycles of the address handshake.

Address map
-----------

=============== ====================================
Address         Region
=============== ====================================
0x0000-0x1FFF   top registers
0x2000-0x3FFF   partition 0 (``u_partition_0``)
0x4000-0x5FFF   partition 1
0x6000-0x7FFF   partition 2
0x8000-0x9FFF   partition 3
0xA000-0xFFFF   none (SLVERR)
=============== ====================================

Partition *p* serves ``0x2000 x (p + 1)`` plus the offsets below.

Top registers
~~~~~~~~~~~~~

====== ===================== ==== ========== =========================================================
Offset Name                  Type Reset      Function
====== ===================== ==== ========== =========================================================
0x00   ``ID``                RO   0x43544501 block identifier
0x04   ``CONTROL``           WO   0          bit 0 START, bit 1 SWAP; reads 0
0x08   ``STATUS``            RO   0          bit 0 ARMED, bit 1 RUNNING, bit 2 SWAP_PENDING, bit 3 STARTING
0x0C   ``REPLAY_START_TIME`` RO   0          timebase in the cycle when word 0 was accepted at the port
0x10   ``TIMEBASE``          RO   0          timebase when the read was served
0x14   ``DRIFT_GAIN``        RW   64         bits [8:0], Q8 loop gain (256 = 1.0); values above 256 read back as written
0x18   ``DRIFT_CARRIER``     RW   0          Dc, 24-bit signed, sign-extended on read; a write sets it and broadcasts, and every lane
                                             loads it 8 ``clk`` cycles after the cycle of the write's AW and W handshake
0x1C   ``DRIFT_CODE``        RO   0          Dk, 16-bit signed, sign-extended
0x20   ``SAMPLE_COUNT``      RO   0          sample words accepted since word 0
====== ===================== ==== ========== =========================================================

Writing 1 to START starts the start sequence (see `Replay start`_). Writing
1 to SWAP marks a polynomial bank swap pending; it is carried by the next
word that starts an epoch (word 0, 512, 1,024 and so on) and SWAP_PENDING
clears when that word leaves the top's input register. START and SWAP in
one write do both, START first, so the swap then lands on word 0.

Partition registers
~~~~~~~~~~~~~~~~~~~

============== ===================== ==== ===== ==================================================
Offset         Name                  Type Reset Function
============== ===================== ==== ===== ==================================================
0x0000-0x0FFF  code memory           RW   none  word *w* at 16 *w*, 32-bit part *q* at +4 *q*
0x1000-0x11FF  polynomial buffer     RW   none  word *a* at 0x1000 + 8 *a*, low half +0, high half +4
0x1800         ``CHANNEL_ENABLE``    RW   0     bit *s* enables lane slot *s* for the drift estimate; bits at or above ``LANES`` read 0
0x1804         ``THRESHOLD``         RW   0     bits [19:0], minimum FFT peak magnitude
0x1808         ``DROP_COUNT``        RO   0     records dropped by this partition, 16 bits, wraps
0x180C         ``LANE_STATUS``       RO   0     bits [7:0] code underrun, sticky per lane until START or ``rst_n``; bit 8 active bank
0x1810         ``STRAPS``            RO         bits [1:0] ``strap_id``, bit 2 ``strap_outer``, bits [7:4] ``LANES``
0x1900+16 *s*  ``CARRIER_PHASE0``    RW   0     start carrier phase of lane *s*
0x1904+16 *s*  ``CODE_CHIP0``        RW   0     bits [11:0], start chip index (below 4,092) of lane *s*
0x1908+16 *s*  ``CODE_FRACTION0``    RW   0     start code fraction of lane *s*
============== ===================== ==== ===== ==================================================

Lane slot *s* of partition *p* is channel 8 *p* + *s*. Registers of lane
slots at or above ``LANES`` answer SLVERR, and a read of one returns 0. The
code memory and the polynomial buffer are read and written in full whatever
``LANES`` is.

The code memory holds eight lanes' codes of 4,092 chips, 32 words of 128
chips each. Lane slot *s* uses words 32 *s* to 32 *s* + 31; chip *i* is bit
*i* mod 128 of word 32 *s* + *i* / 128, and bits [127:124] of the last word
are not used. Part *q* holds bits [32 *q* + 31 : 32 *q*].

The polynomial buffer holds two banks. Bank *b*, lane slot *s* and
coefficient *i* (0 to 3) are word 32 *b* + 4 *s* + *i*, with the code
coefficient in bits [63:32] and the carrier coefficient in [31:0].

Code memory writes
~~~~~~~~~~~~~~~~~~

The code memory has no write mask, so the partition collects writes in a
128-bit holding register. A write to part *q* of any word puts its data into
part *q* of the holding register. A write to part 3 also writes the whole
holding register into the addressed word. So a word is written by its four
parts in any order, as long as part 3 comes last. A part written earlier to
another word's address is used as it stands (R9).

A read returns the addressed part of the memory word, never the holding
register. A read between two part writes of the same word returns the old
content of the word. The polynomial buffer works the same way with two
halves: the high half (+4) writes the word. ``rst_n`` leaves the holding
registers as they are.

Measurement records
-------------------

Each record is 64 bits. Bits [63:61] give the type, bit 60 is set on the
first record after one or more of the partition's records were dropped, and
bits [59:58] give the partition.

==== ========== ===========================================================================
Type Name       Fields
==== ========== ===========================================================================
1    EPOCH      [57:42] epoch *k*, [41:32] 0, [31:0] stamp: the cycle in which the epoch's first word entered the lanes
2    PROMPT     [57:55] lane slot, [54:40] epoch *k* mod 2^15, [39:20] I, [19:0] Q, 20-bit signed
3    EARLY      as PROMPT
4    LATE       as PROMPT
5    RESIDUAL   [57:55] lane slot, [54] ok, [53:38] frequency, [37:22] phase, [21:0] stamp mod 2^22: the cycle in which the residual left the partition
6    RATE_LOAD  [57:34] the correction Dc now in the rate registers, [33:32] 0, [31:0] stamp: the cycle of the load
==== ========== ===========================================================================

Stamps come from a timebase that counts ``clk`` cycles from the release of
the core reset. Each partition keeps a copy that reads the same as the
top's in every cycle.

When the first word of epoch *k* + 1 enters its lanes, each partition
writes EPOCH for *k* + 1, and then, in cycles in which it writes no other
record, PROMPT, EARLY and LATE for lane slot 0 of epoch *k*, then for slot
1, and so on. The EPOCH record of epoch 0 comes alone. A RESIDUAL record
is written in the cycle the residual leaves, and a RATE_LOAD record in the
cycle a correction reaches the rate registers. They go ahead of any correlation record still waiting. Every
correction writes a RATE_LOAD record, whether or not a replay is running.
The order among partitions at ``meas_data`` is free: the top merges the four
streams round-robin.

``meas_valid`` stays high and ``meas_data`` steady until ``meas_ready``
takes the record. The partitions' record buses work the same way. While
``meas_ready`` stays high, no record is dropped, and every EPOCH, RESIDUAL
or RATE_LOAD record leaves within 128 cycles of the cycle that its stamp
names.

The correlation records of epoch *k* wait in the lanes' dump registers.
Those still waiting when the first word of epoch *k* + 2 enters the lanes
are dropped. An EPOCH, RESIDUAL or RATE_LOAD record that finds the
partition's FIFO full is dropped. Each dropped record counts in
``DROP_COUNT``, and the next record of that partition that gets through has
bit 60 set (R12).

Replay start
------------

Writing START makes the top broadcast a start command. Each partition then
loads every lane's phases from ``CARRIER_PHASE0``, ``CODE_CHIP0`` and
``CODE_FRACTION0``, clears the accumulators, the epoch count and its copy of
the correction (D = 0), selects bank 0, evaluates P(0) for every lane and
fetches each lane's first two code words. The drift estimate Dc and Dk is
cleared at the same time. START also clears RUNNING, ARMED and
``SAMPLE_COUNT`` and drops a swap pending from an earlier write.
``REPLAY_START_TIME`` keeps its value until word 0. STARTING is set for 160
cycles, and ARMED then rises. The first sample word accepted while ARMED is
word 0 of the replay: ARMED falls, RUNNING rises, ``REPLAY_START_TIME`` is
latched and epoch 0 begins. Words before that are dropped and not counted.
A START during a replay begins a new one. Records of the old replay that are
still under way when START acts come out ahead of the new replay's records
or not at all, and no correction of the old replay reaches the lanes after
START.

A lane's code rate must stay below 0.375 chips a sample (three chips a
cycle). Above it, the lane's word fetches can fall behind, and its
``LANE_STATUS`` underrun bit is set.

Resets
------

============= ======================= ===================================================================
Reset         Minimum length          Effect alone
============= ======================= ===================================================================
``rst_n``     16 ``clk`` cycles       core and partitions reset; replay, timebase, drift estimate and FIFOs
                                      cleared; top and partition registers return to their reset values;
                                      memories keep their contents;
                                      samples dropped uncounted and ``meas_valid`` low; the AXI slave
                                      keeps running and answers SLVERR for every request it cannot
                                      complete
``axi_rst_n`` 32 ``clk_axi`` cycles   the AXI slave resets and holds ``AWREADY``, ``WREADY`` and
                                      ``ARREADY`` low; the replay and the measurement stream go on
============= ======================= ===================================================================

Both resets are asynchronous at the port and pass a two-stage synchronizer.
Seven registers lie between ``rst_n`` and the lane input registers (two
synchronizer stages, the input and distribution registers, stations A and B
and the lane input register). Counting the first ``clk`` edge that samples
``rst_n`` high as edge 1, the core leaves reset on edge 7 and serves
samples, records and AXI requests from the cycle after it, and it enters
reset the same number of edges after the first edge that samples ``rst_n``
low. The timebase reads 0 in the cycle after edge 7 and counts from there, the same in every partition. The AXI slave leaves reset on the
second ``clk_axi`` edge that samples ``axi_rst_n`` high. The minimum lengths cover the longest
configuration round trip, 40 ``clk`` cycles, and every pipeline and
handshake that each reset clears.

Outcomes where requests meet
----------------------------

=========================================== ===================================================================
Case                                        Outcome
=========================================== ===================================================================
lane word fetch and configuration access    Cycle *n* of a free-running count of 32 belongs to lane slot *n* / 4
to the code memory                          when *n* mod 4 is 0, and is used only if that lane's buffer has
                                            room. Configuration accesses use the cycles with *n* mod 4 not 0,
                                            so each waits at most one cycle. A lane that already holds a word
                                            keeps its copy; a write reaches it at its next fetch of that word.
                                            A lane fetches word *w* + 1 in one of its slots after it starts to
                                            use word *w* and before it needs *w* + 1.
code memory holding register                see `Code memory writes`_
polynomial bank swap and evaluation         The swap takes effect on the first word of an epoch, before the
                                            evaluation of that epoch starts, so an evaluation reads one bank
                                            only. The host writes the inactive bank. A write to the active
                                            bank reaches the next evaluation that reads that word after it.
                                            P(*k* + 1) is read from the bank within 80 cycles after the first
                                            word of epoch *k* enters the lanes.
read and write of one address of a          The read returns the old word. The design never does this: the
two-port memory in one cycle                sub-integration buffer is written in the first four cycles of an
                                            epoch and read from the eighth, and configuration reads of the
                                            polynomial buffer wait while the evaluator reads.
full measurement FIFO                       see `Measurement records`_
AXI request open when ``rst_n`` asserts     The request completes with SLVERR (a read returns 0). A write
                                            may or may not have taken effect.
AXI request open when ``axi_rst_n`` asserts No response is given. The core finishes the request, and a write
                                            takes effect; its response is discarded and is never returned to a
                                            later request.
correction and epoch reload in one cycle    The rate register loads P(*k*) of the new epoch plus the new
                                            correction.
host write of ``DRIFT_CARRIER`` and a drift When both reach Dc in the same cycle, the written value is kept and
filter update                               the update is lost. Otherwise they apply in the order in which they
                                            reach Dc.
write of ``DRIFT_GAIN``, ``CHANNEL_ENABLE`` The step uses the old value or the new one.
or ``THRESHOLD`` during a residual step
=========================================== ===================================================================

Partition ports
---------------

The partition master is drawn with its spine side east. Ports on the spine
side start with ``s_`` and ports on the outer side with ``o_``, and each
``o_`` pin lies at the height of its ``s_`` partner.

============================================= ===== ==========================================
Port                                          Dir   Function
============================================= ===== ==========================================
``clk``                                       in    core clock
``scan_en``, ``scan_in[3:0]``                 in    scan
``scan_out[3:0]``                             out   scan
``strap_outer``, ``strap_id[1:0]``            in    tied at the top
``s_smp_data[31:0]``, ``s_smp_valid``,        in    sample broadcast with reset, epoch and
``s_smp_epoch``, ``s_smp_start``,                   commands (37 bits)
``s_smp_swap``, ``s_smp_reset``
``o_smp_*``                                   out   the same, to the outer partition
``s_corr_valid``, ``s_corr_carrier[23:0]``,   in    correction broadcast (41 bits)
``s_corr_code[15:0]``
``o_corr_*``                                  out   the same, to the outer partition
``s_res_valid``, ``s_res_ok``,                out   own residual (26 bits)
``s_res_lane[2:0]``, ``s_res_bin[4:0]``,
``s_res_phase[15:0]``
``s_res_fwd_*``                               out   the outer partition's residual, forwarded
``o_res_*``                                   in    residual from the outer partition
``s_meas_valid``, ``s_meas_data[63:0]``       out   own records
``s_meas_ready``                              in
``s_meas_fwd_valid``, ``s_meas_fwd_data``     out   the outer partition's records, forwarded
``s_meas_fwd_ready``                          in
``o_meas_valid``, ``o_meas_data[63:0]``       in    records from the outer partition
``o_meas_ready``                              out
``s_cfg_req_valid``, ``s_cfg_req_write``,     in    configuration request (50 bits)
``s_cfg_req_addr[15:0]``,
``s_cfg_req_wdata[31:0]``
``o_cfg_req_*``                               out   the same, to the outer partition
``s_cfg_resp_valid``, ``s_cfg_resp_error``,   out   configuration response (34 bits)
``s_cfg_resp_rdata[31:0]``
``o_cfg_resp_*``                              in    response from the outer partition
============================================= ===== ==========================================

Every input goes straight into a register and every output comes straight
from one, except that ``s_meas_ready`` and ``s_meas_fwd_ready`` select the
shift of their FIFO or skid station in the same cycle. The residual bus
carries the signed FFT bin (``s_res_bin``), and the top multiplies it by 256
to get the residual frequency, so no partition output is a constant. ``strap_id`` is the partition number and ``strap_outer`` is 1 for
``u_partition_0`` and ``u_partition_3``. The top drives the west chain
(``u_partition_1``, then ``u_partition_0``) and the east chain
(``u_partition_2``, then ``u_partition_3``), and ties the unused outer
inputs of the outer partitions to 0.

``s_smp_reset`` carries the core reset as a level. The partition leaves
reset on the third ``clk`` edge that samples it low (the second when
``strap_outer`` is 1), and its timebase reads 0 in the cycle after that
edge. ``s_smp_start`` is a one-cycle pulse with ``s_smp_valid`` low.
``s_smp_epoch`` marks word 0 and every 512th word, and ``s_smp_swap`` marks
the epoch word that carries a swap. ``s_corr_valid`` is a one-cycle pulse
with Dc on ``s_corr_carrier`` and Dk on ``s_corr_code``.

A configuration request is a one-cycle pulse of ``s_cfg_req_valid``. A
partition serves it when address bits [15:13] equal ``strap_id`` + 1, and
otherwise passes it on to ``o_cfg_req_*`` one cycle later. Exactly one
one-cycle response comes back for every request, own or forwarded, and the
top has at most one request open.
