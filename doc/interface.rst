Arowana-SPU interface
=====================

The ports and registers of the top (``spu_top``) and of the slice partition
(``spu_slice``). Behaviour behind them is in the Arowana-SPU specification;
this page gives what a verification engineer needs at the pins.

Top ports
---------

All ``clk``-domain ports are sampled and driven on the rising edge of ``clk``.
APB ports belong to ``pclk``. Budgets count from the mean clock arrival at the
registers.

=========================  ===  =====  =====  ====================================================
port                       dir  width  edge   meaning
=========================  ===  =====  =====  ====================================================
``clk``                    in   1      west   core clock, 892.8 ps
``rst_n``                  in   1      north  core reset, active low, at least 8 ``clk`` cycles
``pclk``                   in   1      north  APB clock, 10 ns, asynchronous to ``clk``
``presetn``                in   1      north  APB reset, active low, at least 4 ``pclk`` cycles
``in<N>_tdata``            in   64     W/E    stream word of slice N (N = 0..3 west, 4..7 east)
``in<N>_tvalid``           in   1      W/E    word valid
``in<N>_tready``           out  1      W/E    low in reset and 4 cycles after it (Stream ready and
                                                  reset)
``in<N>_tlast``            in   1      W/E    last word of the crossing
``in<N>_tuser``            in   12     W/E    crossing number
``out<N>_tdata``           out  64     south  link word (header or stub word); zero when idle
``out<N>_tvalid``          out  1      south  word valid; no back-pressure
``out<N>_tlast``           out  1      south  last word of the crossing
``apb_psel``               in   1      north  APB select
``apb_penable``            in   1      north  APB enable (access phase)
``apb_pwrite``             in   1      north  write when high
``apb_paddr``              in   12     north  byte address; bits 1:0 are ignored
``apb_pwdata``             in   32     north  write data
``apb_prdata``             out  32     north  read data, valid with ``apb_pready``
``apb_pready``             out  1      north  transfer done
``apb_pslverr``            out  1      north  transfer refused or cut by a reset
``scan_en``                in   1      north  scan shift enable; 0 in ``func``
``test_mode``              in   1      north  reset bypass for test; 0 in ``func``
``scan_in``                in   36     north  chains 4N..4N+3 of slice N, 32..35 of the top
``scan_out``               out  36     north  chain outputs, as ``scan_in``
=========================  ===  =====  =====  ====================================================

In ``func`` mode ``scan_en`` and ``test_mode`` are held at 0; in ``shift`` mode
both are held at 1 and ``clk`` and ``pclk`` run at 10 ns, driven in phase from
one tester clock. Chains 0 to 31 run through the slices, four each, and pass
one plain flop by the north pins on the way in and one on the way out. Chains
32 to 34 hold the top's ``clk`` flops and chain 35 its ``pclk`` flops. The
kit's scan flop has only an inverted output, so the data inverts at every scan
flop but not at the two port flops.

Stream ready and reset
~~~~~~~~~~~~~~~~~~~~~~

Let F and R be the first ``clk`` edges that sample ``rst_n`` low and high.
The reset reaches the slices through two synchronizer flops and the row
stage, so slice N samples its reset low at edges F+3 to R+2.
``in<N>_tready`` is low at edges F+3 to R+6, which are the edges at which the
slice samples its reset low and the 4 after them (n + 4 edges for a reset of
n edges), and high again from edge R+7. No word is taken while a slice is in
reset. Words taken at edges F+1 and F+2 are lost with the rest of the
slice's contents. The slice's own ``in_tready`` falls one edge later, so the
top closes each port with the slice's row reset.

Slice ports
-----------

The slice's ports are registered on its side of the boundary, except the
clock, the reset and the scan ports. ``in_*`` pins sit on the outer edge
(west in R0), all others on the spine edge.

=====================  ===  =====  ==========================================================
port                   dir  width  meaning
=====================  ===  =====  ==========================================================
``clk``                in   1      core clock
``rst_n``              in   1      core reset from the row stage, synchronous, active low
``scan_en``            in   1      scan shift enable, also the clock gates' test enable
``test_mode``          in   1      test mode
``scan_in``            in   4      scan chain inputs
``scan_out``           out  4      scan chain outputs
``in_tdata``           in   64     stream word
``in_tvalid``          in   1      word valid
``in_tready``          out  1      slice accepts words, a register; the top closes the port
                                   with the row reset
``in_tlast``           in   1      last word of the crossing
``in_tuser``           in   12     crossing number
``rd_valid``           in   1      read request, registered at the port
``rd_addr``            in   9      {parity, crossing[4:1], word[3:0]}
``rd_data``            out  64     read word, two cycles after the port registers the request
``rd_slot_valid``      out  1      the slot's valid flag, beside ``rd_data``
``crossing_done``      out  1      one-cycle pulse for each completed crossing
``crossing_number``    out  12     number of that crossing
``cfg_window``         in   28     half-width of module m's window at bits 4m+3:4m
``status_valid``       out  1      one-cycle pulse when a header is queued
``status_flags``       out  7      that header's drop flags, header bit 40 at bit 0
=====================  ===  =====  ==========================================================

Registers
---------

Registers are 32 bits wide at word addresses. The storage is in the ``clk``
domain and is cleared by the core reset only. Bits not listed read as zero and
are ignored on write.

===========  ==============  ======  ==============  ==============================================
address      name            access  reset           fields
===========  ==============  ======  ==============  ==============================================
0x000        ID              RO      by release      design identifier, [7:0] naming the release
                                                     (see ID by release)
0x004        LATENCY         RW      8               [4:0] read latency L in slots, 3 to 31
0x008        STATUS          RO      0               [0] timebase aligned, [27:16] crossing counter T,
                                                     [15:8] at bit 8+n link n's sampled enable AND [0]
                                                     (added in 1.2)
0x00C        ROUTE           RW      0xFAC688        [3n+2:3n] bank sent on link n; link n takes bank n
0x010        LINK_ENABLE     RW      0xFF            [7:0] bit n enables output link n
                                                     (added in 1.1)
0x100+4m     WINDOW[m]       RW      3               [3:0] half-width W of module m = 7 s + k
                                                     (slice s, module k), m = 0..55
0x200+4s     ERRORS[s]       RW      0               [15:0] crossings of slice s whose header had any
                                                     drop flag, saturating; a write clears it. It
                                                     counts two edges after the edge at which the
                                                     slice's write queue takes such a header (and
                                                     its ``status_valid`` rises), edge H + f + 2
                                                     for a finish in cycle f (specification,
                                                     Formatter and deskew memory)
0x220+4n     MISSING[n]      RW      0               [15:0] missing crossings sent on link n,
                                                     saturating; a write clears it. It counts at
                                                     the edge after a missing header enters link
                                                     n's output register
===========  ==============  ======  ==============  ==============================================

Refused accesses end with ``apb_pslverr`` and change nothing:

- any address not listed above;
- a write to ID or STATUS;
- a write of L below 3 to LATENCY;
- a write of W with ``2W + 1 > 2 CANDIDATES`` to WINDOW (W of 12 or more with 12
  candidates).

LINK_ENABLE (added in 1.1) is never refused: every value written is taken,
with bits 31:8 ignored. In release 1.0 the address 0x010 is not mapped, so
an access to it is refused.

STATUS[15:8] (added in 1.2) reads 0 until the timebase aligns after a
reset, then 0xFF up to the first header, and from then on the enables that
the links sampled at their last header. The specification (Output links,
Link status) gives the edges. In releases 1.0 and 1.1 these bits read as
zero.

STATUS[27:16] reads 0 after a core reset and first reads C0+1 one edge later
than the start of slot C0+1 suggests. The specification (Timebase and
alignment) gives the edges.

Release 1.3 changes only ID. It gates the clock of each SRAM with its access
and that of each deskew write-queue entry with its load enable, and neither
shows at a port or in a register read. The slice's ``rd_data`` still loads
only from a read and holds between reads, so the SRAM's output after a cycle
without an access is never taken.

Release 1.4 changes ID and, with two repairs, what two ports show: a crossing
that no crossing follows is sent whole, with the stubs of its 28 cycles of
correlation, and ``in<N>_tready`` falls one edge earlier in a core reset
(Stream ready and reset). It is not a drop-in for 1.3: both levels have
a new outline and every pin a new position, while each port keeps its name,
width, direction and edge. A chip that takes 1.4 in place of 1.3 must take
the new abstract and pin positions and close its port timing and scan chain
order again.

ID by release
~~~~~~~~~~~~~

=======  ===============
release  ID reads
=======  ===============
1.0      0x5350_0001
1.1      0x5350_0001
1.2      0x5350_0012
1.3      0x5350_0013
1.4      0x5350_0014
=======  ===============

Access time
~~~~~~~~~~~

Once the bridge is armed and idle, every transfer takes six ``pclk`` cycles:
the setup phase and an access phase with four wait states. The cycles are
counted from the ``pclk`` edge P0 that samples the setup phase:

=================  ==========================================================
edge               bridge
=================  ==========================================================
P0                 setup phase taken; address, direction and write data held
P1                 request raised
``clk`` edges 1-4  after P1: two synchronizer flops, then the transfer
                   starts, and at the fourth the register block takes the
                   read data or the write lands
P2, P3             acknowledge through the two synchronizer flops
P4                 ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` driven,
                   request dropped
P5                 transfer ends
P6                 setup phase of a back-to-back transfer taken; the
                   acknowledge has fallen and passed its synchronizer, so the
                   bridge is idle and raises the request at P7
=================  ==========================================================

At the specified 100 MHz a transfer so takes 60 ns, which is 67.2 ``clk``
cycles or 2.4 slots. Software can read STATUS at most once every 60 ns, and
T moves on by two or three between back-to-back reads, so no sequence of
reads sees every slot. A read takes its value 12.7 to 13.6 ns after P0, or
up to 14.5 ns when the first synchronizer flop goes metastable.

Where requests meet
-------------------

==================================================  =================================================
meeting                                             outcome
==================================================  =================================================
SRAM read and write in the same cycle               the read wins; the write waits in the queue
header read and header write of one slot            the read returns the slot not valid; the header is
                                                    written after it and the slot is valid again
stub or header write to the slot being read         the write waits until word 12 of the slot is read
counter increment and clearing write, same cycle    the write wins; the counter reads 0
configuration write and a crossing in flight        the crossing keeps the old setting (see the
                                                    specification, Configuration timing)
APB transfer and core reset                         ``apb_pready`` low until up to three ``pclk``
                                                    cycles after the core half arms. A transfer whose
                                                    request was raised before the APB half saw the
                                                    reset then ends with ``apb_pslverr``, unless a
                                                    ``pclk`` edge passed while the core half's
                                                    acknowledge was high before the reset cleared
                                                    it. A later transfer is served normally (see the
                                                    specification, Resets)
APB transfer and APB reset                          the transfer is dropped; a write that the core half
                                                    had seen takes effect, one it had not does not
stream word and core reset                          ``in*_tready`` low; the word is not taken
two links and one bank                              both send the same crossing
LINK_ENABLE write as a header reaches the link      the header sees the old value; the write takes
                                                    effect at the next header, so the link sends
                                                    the crossing whole or not at all
LINK_ENABLE write and a ROUTE change                each takes effect at the first header after its
                                                    own write; a link enabled again sends its first
                                                    crossing whole, from the bank that ROUTE gives
                                                    at that header
LINK_ENABLE and core reset                          the register returns to 0xFF, so a disabled link
                                                    sends again from slot C0+3 until software writes
                                                    it (see the specification, Resets)
STATUS read as a header reaches the link register   the read returns the enables sampled at the header
                                                    before; a read one edge later returns the new ones
STATUS read as the timebase aligns                  the read returns [0] and [15:8] as 0; a read one
                                                    edge later returns [0] as 1 and [15:8] as 0xFF
==================================================  =================================================

The three LINK_ENABLE rows are added in 1.1 and the two STATUS rows in 1.2.
