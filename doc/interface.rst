.. ===========================================================================
.. interface.rst  Ports, registers and bus behaviour
.. ===========================================================================

=============================
Tallapoosa-SRE interface
=============================

Tallapoosa-SRE is a hard macro with one pixel input interface for each of
the two TDI arrays, one filtered output interface, an AXI4-Lite slave for
configuration and status, an interrupt, and scan access. Timing in this
document is counted in cycles of the core clock ``clk`` (9.71 ns) unless a
rule names ``axi_clk`` (19.42 ns). The behaviour of the pixel path is given
in the Tallapoosa-SRE specification; this document gives what is seen at the
ports and registers.

1 Ports
=======

The ports are listed in the following table. Every input is registered at
its edge before any logic, except ``s_axi_bready`` and ``s_axi_rready``
(section 3.4), and every output is driven directly by a register.

=====================  =====  ====  =========  ==========================================
Port                   Dir    Bits  Clock      Description
=====================  =====  ====  =========  ==========================================
``clk``                in     1     -          core clock, 103 MHz
``axi_clk``            in     1     -          register clock, ``clk`` divided by 2
``rst_n``              in     1     clk        core reset, active low
``axi_rst_n``          in     1     axi_clk    register reset, active low
``pix_trail_valid``    in     1     clk        trailing array sample valid
``pix_trail_sol``      in     1     clk        trailing array start of line
``pix_trail_gain``     in     3     clk        trailing array gain code
``pix_trail_data``     in     14    clk        trailing array sample, unsigned
``pix_lead_valid``     in     1     clk        leading array sample valid
``pix_lead_sol``       in     1     clk        leading array start of line
``pix_lead_gain``      in     3     clk        leading array gain code
``pix_lead_data``      in     14    clk        leading array sample, unsigned
``out_valid``          out    1     clk        output pair valid
``out_sol``            out    1     clk        first pair of an output line
``out_data``           out    28    clk        {odd sample, even sample}
``s_axi_awaddr``       in     12    axi_clk    write address
``s_axi_awvalid``      in     1     axi_clk
``s_axi_awready``      out    1     axi_clk
``s_axi_wdata``        in     32    axi_clk
``s_axi_wstrb``        in     4     axi_clk
``s_axi_wvalid``       in     1     axi_clk
``s_axi_wready``       out    1     axi_clk
``s_axi_bresp``        out    2     axi_clk    OKAY (0) or SLVERR (2)
``s_axi_bvalid``       out    1     axi_clk
``s_axi_bready``       in     1     axi_clk
``s_axi_araddr``       in     12    axi_clk    read address
``s_axi_arvalid``      in     1     axi_clk
``s_axi_arready``      out    1     axi_clk
``s_axi_rdata``        out    32    axi_clk
``s_axi_rresp``        out    2     axi_clk    OKAY (0) or SLVERR (2)
``s_axi_rvalid``       out    1     axi_clk
``s_axi_rready``       in     1     axi_clk
``irq``                out    1     axi_clk    error interrupt, active high, level
``scan_en``            in     1     -          scan shift enable
``test_mode``          in     1     -          test mode, static
``scan_in``            in     8     -          scan chain inputs
``scan_out``           out    8     -          scan chain outputs
=====================  =====  ====  =========  ==========================================

``out_data[13:0]`` is the even interleaved position, whose center sample is
trailing, and ``out_data[27:14]`` the odd position, whose center sample is
leading. ``out_sol`` and ``out_data`` are zero whenever ``out_valid`` is low.
``scan_out[i]`` is driven by the last register of scan chain ``i`` and has
no function outside test. ``scan_en`` and ``test_mode`` must be low in
functional operation.

2 Clocks and resets
===================

``axi_clk`` is ``clk`` divided by two outside the block. Its rising edges
coincide with every second rising edge of ``clk``, within a port skew of at
most 100 ps in either direction. Chip integration must hold the skew between
the two clock ports to this figure, because the block times the two clocks
as one synchronous pair and allows for exactly this skew in its constraints.

The constraints of both modes hold these port budgets, each counted from
the clock's mean arrival at the block's registers. Every minimum delay is
0 ns.

=====================================================  ===========  ==============
Ports                                                  Clock        Delay, maximum
=====================================================  ===========  ==============
``pix_*`` inputs                                       ``clk``      3.9 ns input
AXI4-Lite inputs                                       ``axi_clk``  9.7 ns input
``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``     ``clk``      4.9 ns input
``axi_rst_n``                                          ``axi_clk``  4.9 ns input
``out_*``, ``scan_out``                                ``clk``      4.9 ns output
AXI4-Lite outputs, ``irq``                             ``axi_clk``  9.7 ns output
=====================================================  ===========  ==============

Each reset reaches its port within its budget after a rising edge of its
own clock. Inside the block its assertion clears the registers at once, and
its release is synchronized. The table gives the minimum length of each
reset.

===============  ==============================  ===========================
Reset            Minimum low time                Clears
===============  ==============================  ===========================
``rst_n``        4 ``clk`` cycles                datapath, framing checks,
                                                 history count, status,
                                                 memory test and its
                                                 result, active coefficient
                                                 sets (marked for reload)
``axi_rst_n``    4 ``axi_clk`` cycles            register file, shadow
                                                 sets, AXI handshakes
===============  ==============================  ===========================

A core reset alone keeps every register of the register file and the shadow
coefficient sets. It marks a commit pending, so the first line pair after it
is filtered with the shadow sets. A register reset alone returns the
register file and the shadow sets to their reset values. The core keeps
running with the delay, shifts and enable that it sampled for the current
line pair, takes the reset values from the next line pair, and keeps its
active coefficient sets until the next commit.

``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low from at
most 3 ``clk`` cycles after ``axi_rst_n`` is asserted, and from at most 5
``clk`` cycles after ``rst_n`` is asserted, until the synchronization delay
after the reset is released. A core reset reaches the bus interface through
its two-stage synchronizer and one register, 3 ``clk`` cycles, and a ready
raised on the ``axi_clk`` edge before that still takes its transfer on the
next ``axi_clk`` edge. A transfer accepted before the readies fall completes
normally. A read whose data is sampled within 4 ``clk`` cycles after
``rst_n`` is asserted may return STATUS, COMMIT[0], MBIST and MBIST_FAIL
as they were before the reset. ``s_axi_bvalid`` and ``s_axi_rvalid`` are low while
``axi_rst_n`` is asserted. A register reset asserted within 8 ``clk``
cycles before a line start may or may not reach that line pair, which then
takes either all the earlier or all the reset values of CTRL, CONFIG, the
commit request and the shadow sets. A transfer that
``axi_rst_n`` catches between its acceptance and its effect edge is lost,
with no response and no effect. With ``test_mode`` high the
synchronizers are bypassed, so each reset acts and is released with its
port. While ``rst_n`` is
asserted the pixel inputs are ignored and ``out_valid`` is low. The first
access after a reset ends is accepted no later than 4 ``axi_clk`` cycles
after the later of the two resets is released.

3 AXI4-Lite slave
=================

3.1 Transfers
-------------

The slave implements AXI4-Lite with a 12-bit byte address and 32-bit data.
Address bits [1:0] are ignored. AxPROT is not implemented. Every access
completes with OKAY or SLVERR. ``s_axi_wstrb`` selects the bytes that a write
changes, as given for each register; a field that spans a byte lane not
enabled keeps those bits. A write with ``s_axi_wstrb`` equal to zero changes
nothing and returns OKAY, except where a rule below returns SLVERR.

3.2 Writes
----------

The slave accepts a write when both ``s_axi_awvalid`` and ``s_axi_wvalid``
are high, no write response is waiting, and neither reset is active. It
then raises ``s_axi_awready`` and ``s_axi_wready`` together for exactly one
cycle, so both channels transfer on the same edge. Address and data must
therefore both be offered, in either order, before the write is taken. The
write takes effect at the ``axi_clk`` edge that raises ``s_axi_bvalid``,
which is the second edge after the transfer. Only one write is outstanding.
A STATUS clear acts on the next ``clk`` edge after that. A request offered
while the slave may take it is transferred on the second ``axi_clk`` edge
after the first edge at which it is offered (for a write, both valids).

3.3 Reads
---------

The slave accepts a read when ``s_axi_arvalid`` is high, no read response
is waiting, and neither reset is active, and raises ``s_axi_arready`` for
one cycle. ``s_axi_rdata`` is sampled from the registers at the edge that
raises ``s_axi_rvalid``, the second edge after the transfer. ``s_axi_rdata``
is zero with SLVERR. A request offered while the slave may take it is
transferred on the second ``axi_clk`` edge after the first edge at which
it is offered.

3.4 Responses
-------------

``s_axi_bvalid`` and ``s_axi_rvalid`` fall on the first edge at which the
matching ready is high. ``s_axi_bready`` and ``s_axi_rready`` drive the next
state of the response registers directly, without an input register, so a
response is given exactly once whether the master holds ready high or
raises it late.

3.5 Requests that meet
----------------------

The table gives the outcome wherever two requests meet on one register or
resource. Each case is judged by the state just before the write's effect
edge.

===============================================  ======================================================
Case                                             Outcome
===============================================  ======================================================
read and write offered in the same cycle         Both are accepted independently. If the write takes
                                                 effect on the edge that samples the read data, the
                                                 read returns the value before the write.
write to STATUS (W1C) and a new error on         The error wins: the bit stays set. The clear acts on
the same bit in the same ``clk`` cycle           the first ``clk`` edge at which the write takes
                                                 effect, so an error detected after that edge stays
                                                 set.
write to CONFIG or CTRL on the ``clk`` edge      The core samples the value before that edge. The
that samples them at a first sol                 new value applies from the next line pair.
shadow coefficient write while a commit is       SLVERR, the shadow set is unchanged.
pending from a COMMIT write
shadow coefficient write while a commit is       OKAY. The copy takes the shadow sets as they stand
pending from a core reset                        on the edge of the copy.
COMMIT write while a commit is pending           OKAY, no second copy is made.
copy of the shadow sets against a line pair      The pair whose opening ``sol`` is in the input
                                                 register on the ``clk`` edge of the copy uses the
                                                 new sets.
access during either reset                       Not accepted: ready stays low (section 2).
===============================================  ======================================================

4 Registers
===========

The register map is given in the following table. Reset values apply at
``axi_rst_n``, except STATUS, MBIST and MBIST_FAIL, which are cleared by
``rst_n``. Any address not
listed returns SLVERR for both reads and writes, and a write to it changes
nothing. Reserved bits read as zero and ignore writes. A write to ID, PARAM
or MBIST_FAIL changes nothing and returns OKAY.

=========  ==============  ======  ============  ==========================================
Offset     Name            Access  Reset         Description
=========  ==============  ======  ============  ==========================================
0x000      ID              RO      0x53524502    block identifier
0x004      CTRL            RW      0x00000000    [0] ENABLE, [1] IRQ_ENABLE
0x008      CONFIG          RW      0x00000000    [1:0] DELAY d, [6:4] SHIFT_TRAIL,
                                                 [10:8] SHIFT_LEAD
0x00C      COMMIT          RW      0x00000000    write [0] = 1: request a commit;
                                                 read [0]: a COMMIT write is pending
0x010      STATUS          RW1C    0x00000000    sticky framing errors, history count
0x014      PARAM           RO      COEFF_SETS    [3:0] number of coefficient sets
0x018      MBIST           RW      0x00000000    write [0] = 1: START a memory test;
                                                 read [0] BUSY, [1] DONE, [12:8] FAIL
0x01C      MBIST_FAIL      RO      0x00000000    first failure: [31] VALID, [29:27]
                                                 BACKGROUND, [26:24] MACRO, [21:16] BIT,
                                                 [9:0] ADDRESS
0x100 +    COEFF[s][i]     RW      see below     shadow coefficient i of set s,
0x40*s +                                         [9:0] two's complement, 8 fractional
4*i                                              bits; i from 0 to 8, s below COEFF_SETS
=========  ==============  ======  ============  ==========================================

CTRL, CONFIG and COMMIT take byte lane 0 for bits [7:0] and lane 1 for
bits [15:8]. A CONFIG write is checked as a whole after the byte lanes are
merged: a DELAY above 2 or a shift above 4 returns SLVERR and changes
nothing. COEFF takes lanes 0 and 1 for bits [9:0], and returns SLVERR
while a COMMIT write is pending. Addresses 0x100 + 0x40*s + 4*i with i
above 8, or with s at or above COEFF_SETS, are unmapped.

Coefficient i applies to the samples at row distance ``|dy| = i / 3`` and
column distance ``|dx| = i mod 3`` from the window center. After
``axi_rst_n`` every set is the identity kernel: coefficient 0 is 256 and the
others are 0.

STATUS holds the framing errors of the specification, section 5, in the
bits below. Writing 1 to an error bit clears it. Bits [18:16] read the
history count, the number of complete line pairs held, from 0 to 6.

=====  ==============  ================================================
Bit    Name            Set when
=====  ==============  ================================================
0      TRAIL_SHORT     trailing ``valid`` low in an open line
1      TRAIL_LONG      trailing ``valid`` in the cycle after sample 2,047
2      TRAIL_STRAY     trailing ``valid`` without an open line
3      TRAIL_EARLY     trailing ``sol`` under 2,144 cycles after the last
4      LEAD_SHORT      as bit 0, leading array
5      LEAD_LONG       as bit 1, leading array
6      LEAD_STRAY      as bit 2, leading array
7      LEAD_EARLY      as bit 3, leading array
8      SKEW            the two ``sol`` of a pair more than 4 cycles apart
=====  ==============  ================================================

``irq`` is a register on ``axi_clk``. It is high in the cycle after any of
STATUS[8:0] is set while CTRL.IRQ_ENABLE is 1, and stays high until the
bits are cleared or IRQ_ENABLE is cleared. A change of IRQ_ENABLE shows on
``irq`` at the next ``axi_clk`` edge after the write's effect edge.

5 Commit
========

A write of 1 to COMMIT[0] sets the commit request. The core copies every
shadow set into its active sets at the next line start, and then clears the
request. A line start is the ``clk`` edge on which the ``sol`` that opens a
line pair (specification, section 2.2) is in the input register; pairs open
whether or not the core is enabled. While the core is disabled (the ENABLE that it
sampled for the last line pair is 0, as after a core reset), the copy is
made on the next ``clk`` edge instead. COMMIT[0] reads 1 from the write
until the copy, and shadow writes in that time return SLVERR. A register
reset clears the request. A core reset
marks a commit pending in the core, which is copied at the next line start
and does not block shadow writes. A commit request that is pending when
``rst_n`` is asserted, or made while the core is in reset, is taken into
that reload, so COMMIT[0] reads 0 and shadow writes are accepted and enter
the reload. A copy made while the core is disabled does not end the reload
of a core reset. The first line start after the reset copies the shadow
sets as they stand. A line start always lies more than 80
cycles after the last pair of the previous output line has left the
multipliers and at least 2 cycles before the first pair of its own line
reaches them, so every output line is filtered by one complete kernel.

6 Memory test
=============

A write of 1 to MBIST[0] with byte lane 0 enabled starts the memory test
of the five SRAMs (specification, section 11.2). The write takes effect on
its ``axi_clk`` edge as any write does, and the test starts on the next
``clk`` edge (edge E). From edge E, MBIST reads BUSY = 1, and DONE, FAIL
and MBIST_FAIL read 0. BUSY falls and DONE rises on edge E + 108,548,
1.054 ms after edge E. In release 1.3 this was edge E + 20,484. The test
passes when DONE is 1 and FAIL is 0. A test can be started again once BUSY
is 0, which clears DONE, FAIL and MBIST_FAIL at its start.

ID reads 0x53524502 from release 1.4 on, against 0x53524501 in release
1.3, so that software can tell which test the block runs. The pins are
those of release 1.3.

FAIL[m] is set when a word of macro m compares wrong and stays set until
the next start or core reset. MBIST_FAIL holds the first failure of the
test in the fields of the following table. Bits 30, [23:22] and [15:10]
are reserved.

=======  ==========  ============================================================
Bits     Field       Content
=======  ==========  ============================================================
31       VALID       1 once a compare of the test has failed
29:27    BACKGROUND  background of the element in which the failing read was
                     made, 0 for March C- and ``k`` for the stripe element on
                     background ``B_k``
26:24    MACRO       failing macro, the lowest number where several fail in the
                     same compare
21:16    BIT         lowest failing bit of the word
9:0      ADDRESS     word address of the failing read
=======  ==========  ============================================================

A stripe element also reads solid words, and a failure in such a read
records the stripe element's background. The macros are numbered as in the
following table.

=====  =====  ===========================
MACRO  Strip  Lines held
=====  =====  ===========================
0      T0     trailing n-1, n-2
1      T1     trailing n-3, n-4
2      L0     leading n-1, n-2
3      L1     leading n-3, n-4
4      L2     leading n-5, n-6
=====  =====  ===========================

The core treats every cycle from E + 1 to F, in which BUSY is 1, as a
framing-error detection that sets no STATUS bit (specification, section 5.2). No line
pair opens, the pixel inputs are not checked, and the history count reads
0. The output register still shows on edge E the pair that it loaded
there, and from edge E + 1 ``out_valid``, ``out_sol`` and ``out_data`` stay
low, since every pair not yet at the output is dropped. The line history
is lost. With F the edge on which BUSY falls, the first ``sol`` that the
input register takes on edge F + 1 or later opens a pair, and valid output
resumes with the first line pair for which the history count has reached
4 + d again. From that pair on the output is exact.

The following table gives the outcome wherever a request meets a test.

===============================================  ======================================================
Case                                             Outcome
===============================================  ======================================================
START while pixel lines stream                   The test starts at edge E even in mid-line. Pairs in
                                                 flight are dropped and the line history is lost, as
                                                 above. The test spans more than 50 line periods of
                                                 2,144 cycles.
START while BUSY is 1                            OKAY. The write is ignored and the running test
                                                 goes on unchanged.
START on the ``clk`` edge at which BUSY falls    Ignored, as while BUSY is 1. A new START is needed.
START taking effect while ``rst_n`` is low       Ignored, and no test runs.
COMMIT write during a test                       OKAY. The commit stays pending until the first line
                                                 start after the test, or the next ``clk`` edge if
                                                 the core is disabled (section 5).
CTRL or CONFIG write during a test               OKAY. The new values apply from the first pair that
                                                 opens after the test.
STATUS, MBIST or MBIST_FAIL read during a test   Answered as usual. MBIST reads BUSY = 1 and the FAIL
                                                 bits set so far, MBIST_FAIL the first failure so far
                                                 with its BACKGROUND.
STATUS bits set before the test                  Kept through the test.
``rst_n`` asserted during a test                 The test stops at once. After the reset, MBIST and
                                                 MBIST_FAIL read 0, and no test runs.
``axi_rst_n`` asserted alone during a test       The test runs on and ends normally. Its result is
                                                 readable once the reset has ended.
both resets asserted during a test               As ``rst_n`` alone.
===============================================  ======================================================

With ``test_mode`` high the read-capture registers of the strips hold, so
the pixel path gives no defined output. ``test_mode`` belongs to the scan
test alone.

