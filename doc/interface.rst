Haarlem-DFE interface
=====================

Haarlem-DFE takes four diversity branches of complex samples on one stream,
gives decisions and soft values on another, and is configured through a
request/acknowledge register port on its own clock. Every port is registered
inside the block. The arithmetic behind the outputs is given in
*Haarlem-DFE specification*.

Ports
-----

================== ===== ====== ========== ==================================
port               dir   width  clock      meaning
================== ===== ====== ========== ==================================
clk_core           in    1                 core clock, 137.5 MHz
clk_reg            in    1                 register clock, 25 MHz
rst_core_n         in    1      async      core reset, active low
rst_reg_n          in    1      async      register reset, active low
smp_valid          in    1      clk_core   sample word valid
smp_ready          out   1      clk_core   sample word accepted
smp_data           in    96     clk_core   branch b in bits 24b+23 to 24b
dec_valid          out   1      clk_core   decision valid
dec_ready          in    1      clk_core   decision accepted
dec_bits           out   4      clk_core   decided bits
dec_soft           out   32     clk_core   soft value of each bit
dec_mode           out   1      clk_core   0 QPSK, 1 16-QAM
dec_first          out   1      clk_core   first decision after a training
reg_req            in    1      clk_reg    access request
reg_we             in    1      clk_reg    1 write, 0 read
reg_addr           in    8      clk_reg    word address
reg_wdata          in    32     clk_reg    write data
reg_ack            out   1      clk_reg    access done, one cycle
reg_rdata          out   32     clk_reg    read data, valid with reg_ack
scan_en            in    1                 scan shift enable
scan_mode          in    1                 scan test mode
scan_in            in    17                chain inputs, 16 on clk_reg
scan_out           out   17                chain outputs
================== ===== ====== ========== ==================================

In each branch's 24 bits, I is in the upper 12 and Q in the lower 12, both
two's complement with full scale +-1 (value X / 2048).

Streams
-------

Both streams transfer a word on a rising clk_core edge where valid and ready
are both high. The sender holds valid and the word until the transfer.

``smp_ready`` is low in idle, in reset, while the history banks are full (see
the flow control of the specification), and while the ingress waits for the
bank port. A sample word offered while ``smp_ready`` is low is not taken and
may be held or changed by the sender. The first word taken after a start is
sample index 0.

``dec_valid`` rises for every tracking symbol, from symbol 63 of each
training on. The decision word holds ``dec_bits``, ``dec_soft``, ``dec_mode``
(the modulation that sliced it) and ``dec_first`` (1 for symbol 63). The block
keeps up to two decisions and then stops its symbol loop until ``dec_ready``
is high.

Register port
-------------

The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
and holds them until it samples ``reg_ack`` high. ``reg_ack`` is high for one
clk_reg cycle and ``reg_rdata`` is valid in that cycle (0 after a write). In
the cycle after the acknowledge the master drops ``reg_req`` or presents the
next access. The block does not sample ``reg_req`` in the cycle in which it
drives ``reg_ack``.

An access to a local register is acknowledged in the cycle after ``reg_req``
is sampled. An access that needs the core (a command, or a read of core
state) is acknowledged after the core answers. While ``rst_reg_n`` is low
nothing is acknowledged. An access that meets a core reset is covered in
section Where requests meet.

While the core is out of reset, with clk_core at 137.5 MHz and clk_reg at
25 MHz, ``reg_ack`` of an access that needs the core is high at the latest in
the cycles below, counted from the clk_reg edge that samples ``reg_req`` (1
is the cycle right after it).

=============================================== ============ ============
access                                          simulation   silicon
=============================================== ============ ============
command, or a read of STATUS to HELD or DELAYS  10           13
read of TAP or PROF_DATA                        11           14
=============================================== ============ ============

The worst case is a configuration transfer that starts at the sampling edge.
Its four phases hold the crossing for 6 clk_reg cycles, and the access's own
transfer then takes 4, or 5 for TAP and PROF_DATA. No second transfer can
come first, because a pending access goes before the configuration and
carries it. The core's part of a transfer (two synchronizer stages, the
capture and the answer) takes at most 4 clk_core cycles, or 8 for TAP and
PROF_DATA, whose ports answer three cycles later and may give the profile SRAM
to a correlator write first. At 137.5 MHz that fits in one or two clk_reg
cycles, even with one more clk_core cycle for a late synchronizer. With no
transfer under way the figures are 5 and 6 in simulation. On silicon each of
the three acknowledge changes that the worst case waits for can take one more
clk_reg cycle to pass its synchronizer.

Register map
~~~~~~~~~~~~

Addresses are word addresses. An address not listed reads 0. A write to an
address not listed or to a read-only register (ID, STATUS to PROF_DATA,
DELAYS and TAP) is ignored and acknowledged as a local register.

======= ============= ====== ====== ================================================
address name          access where  fields
======= ============= ====== ====== ================================================
0x00    ID            R      local  0x48444645
0x01    CTRL          RW     local  [0] MOD: 0 QPSK, 1 16-QAM. Writing 1 to [8]
                                    START or [9] STOP issues a command (core access).
                                    That write also writes MOD, and the command
                                    carries the new MOD. [9:8] read 0.
0x02    LAMBDA        RW     local  [15:0] lambda, unsigned, value X / 2^16,
                                    0.5 or more
0x03    LAMBDA_INV    RW     local  [16:0] lambda^-1, value X / 2^16. A lambda of
                                    0.5 takes 0x1FFFF.
0x04    LAMBDA_ISQRT  RW     local  [16:0] lambda^-1/2, value X / 2^16
0x05    INIT_SCALE    RW     local  [14:0] delta^-1, value X / 2^8, below 16.0.
                                    A larger value acts as 0x0FFF.
0x06    THRESHOLD     RW     local  [31:0] peak threshold on the profile
0x07    PROF_ADDR     RW     local  [7:0] profile address for PROF_DATA
0x08    STATUS        R      core   [1:0] state: 0 idle, 1 training, 2 track. It
                                    reads 2 once symbol 62, the last training symbol,
                                    is sliced.
0x09    SYMBOLS       R      core   [31:0] decisions queued since the last start
0x0A    REINITS       R      core   [31:0] matrix reinitialisations since the start
0x0B    HELD          R      core   [15:0] held taps, as written by the last pass.
                                    0 from a START until the initialising pass.
0x0C    PROF_DATA     R      core   [31:0] profile word at PROF_ADDR
0x10-13 DELAYS[b]     R      core   [5:0] d_b0, [7] used; [13:8] d_b1, [15] used;
                                    [21:16] d_b2, [23] used. An unused arrival
                                    reads 0 in its delay field.
0x20-2F TAP[i]        R      core   [31:16] wI[17:2], [15:0] wQ[17:2] of tap i
======= ============= ====== ====== ================================================

Reset values after ``rst_reg_n``: CTRL 0 (QPSK), LAMBDA 0xFD71 (0.99),
LAMBDA_INV 0x10296, LAMBDA_ISQRT 0x1014A, INIT_SCALE 0x0800 (8.0), THRESHOLD
0x00280000, PROF_ADDR 0. After ``rst_core_n``, STATUS, SYMBOLS, REINITS, HELD,
DELAYS and TAP read 0 until the next START. PROF_DATA reads the profile SRAM,
which no reset clears. Software keeps the three lambda fields consistent,
since the block does not check them. A field written outside its width keeps
only its listed bits.

DELAYS and PROF_DATA hold the picks and the profile of the last training.
Until the pick of a new training is done, a DELAYS read may return any value,
and a PROF_DATA read returns the entry before or after the correlator's write
(order free). The previous training's values stay until
correlation starts. The picks are then cleared and built up during the
correlation, and the profile words are rewritten.

Configuration
~~~~~~~~~~~~~

CTRL.MOD, LAMBDA, LAMBDA_INV, LAMBDA_ISQRT, INIT_SCALE and THRESHOLD form the
configuration. A write to any of them is acknowledged locally and marks the
configuration for transfer. Every request to the core carries a snapshot of
all six, so a command or a core read always follows the writes acknowledged
before it. The core takes a snapshot at once in idle, capture and correlate,
and otherwise at the next pass boundary, so a pass never sees half a change.
THRESHOLD acts at the next pick, INIT_SCALE at the next initialisation, and
the rest at the next pass.

While the core is out of reset, at the clock frequencies above, a
configuration write reaches the core within 7 clk_reg cycles of its
acknowledge in simulation and within 10 on silicon. The worst case is a write
acknowledged at the edge at which a transfer of the earlier values starts.
That transfer holds the crossing for 6 clk_reg cycles, and the core can take
the next one at most 5 clk_core cycles after its request rises. On silicon the
earlier transfer's two acknowledge changes can each take one more clk_reg
cycle, and the new request one more clk_core cycle, to pass their
synchronizers.

Where requests meet
~~~~~~~~~~~~~~~~~~~

======================================== =========================================
case                                     outcome
======================================== =========================================
configuration write during a pass        applies from the first pass that starts
                                         after the write reaches the core (section
                                         Configuration), whose slice is the next
                                         decision to be made
configuration write while dec_ready      applies from the third decision delivered
holds the loop                           after dec_ready rises, if the write
                                         reached the core before dec_ready rose
two writes before a transfer             the core sees the last values only
START during track, decisions held       the queued decisions stay and are
back by dec_ready                        delivered; the new training's first
                                         decision has dec_first = 1
START during capture or correlate        the training restarts at index 0
STOP during training or track            idle at the next symbol boundary, and
                                         queued decisions stay and are delivered
START and STOP in one write              STOP wins
PROF_DATA read during correlation        the correlator's write has the SRAM
                                         first; the read returns the entry before
                                         or after that write (order free)
core access while rst_core_n is low      pending, and served after the reset (a
                                         read returns the state after the reset)
any access while rst_reg_n is low        not acknowledged; the master retries
                                         after the reset
access in the first cycle after          served normally (local at once, and a
rst_reg_n's synchronized release         core access carries the register
                                         file's configuration)
rst_core_n during a core access          if the core answered before the fall, the
                                         access can complete within three clk_reg
                                         edges of the fall, while the core is in
                                         reset, with that answer. A read then
                                         returns the state before the reset, and
                                         a START taken by the core is undone by
                                         the reset (STATUS reads idle). Any other
                                         access stays pending and is served after
                                         the reset, again if the core had taken
                                         it.
rst_reg_n during a core access           the core finishes or ignores it; the
                                         port acknowledges nothing until the
                                         master asks again
======================================== =========================================

Resets
------

Each reset is asynchronous on assertion and takes effect in its domain two
clock edges after its release. Each must be low for at least four cycles of
both clocks (160 ns in the functional mode). The effect of each reset alone
is given in *Haarlem-DFE specification* (section Clocks, resets and
crossings). While the core is in reset ``smp_ready`` and ``dec_valid`` are
low. While the register domain is in reset ``reg_ack`` is low.
