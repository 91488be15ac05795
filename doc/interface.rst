Jilin-IRX interface
===================

Jilin-IRX has three interfaces besides its clocks, resets and scan pins. Samples
come in from the AFE controller on ``clk``, equalized bins leave to the demapper on
``clk``, and AHB-Lite on ``hclk`` carries configuration, status and tone-map reads
of the channel table. This document gives everything that can be seen at these
ports, enough to write a testbench from it. The arithmetic behind the bin values is
in doc/arithmetic.rst.

Ports
-----

Inputs are sampled and outputs driven on the rising edge of their clock. The module
header lists the ports in this order.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 10 50

   * - Port
     - Dir
     - Bits
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Compute clock, 941 ps (800 ps in the speed grade 1G25)
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Compute reset, active low, synchronous, registered once at the pin
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 3.0 ns, asynchronous to ``clk``
   * - ``ahb_hresetn``
     - in
     - 1
     - ``hclk``
     - Fabric reset, active low, synchronous, used directly
   * - ``afe_valid``
     - in
     - 1
     - ``clk``
     - A sample is on the port in this cycle
   * - ``afe_first``
     - in
     - 1
     - ``clk``
     - First sample of a symbol
   * - ``afe_short``
     - in
     - 1
     - ``clk``
     - Read with ``afe_first``, 1 for a 512-point preamble
   * - ``afe_data0``
     - in
     - 12
     - ``clk``
     - Receive port 0, two's complement
   * - ``afe_data1``
     - in
     - 12
     - ``clk``
     - Receive port 1, two's complement
   * - ``bin_ready``
     - in
     - 1
     - ``clk``
     - The demapper accepts a word in this cycle
   * - ``bin_valid``
     - out
     - 1
     - ``clk``
     - ``bin_data`` holds a bin, registered
   * - ``bin_data``
     - out
     - 64
     - ``clk``
     - One bin of both ports, registered
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - AHB-Lite HSEL
   * - ``ahb_haddr``
     - in
     - 15
     - ``hclk``
     - AHB-Lite HADDR, byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - AHB-Lite HTRANS
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - AHB-Lite HWRITE
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - AHB-Lite HSIZE
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - AHB-Lite HWDATA
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - AHB-Lite HREADY of the bus
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - AHB-Lite HRDATA
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - AHB-Lite HREADYOUT
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - AHB-Lite HRESP, 1 for ERROR
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the test enable of the clock gates, 0 in function
   * - ``scan_mode``
     - in
     - 1
     -
     - Scan mode, holds the SRAMs disabled, 0 in function
   * - ``scan_in``
     - in
     - 8
     -
     - Chain inputs, 0 to 6 on ``clk`` and 7 on ``hclk``
   * - ``scan_out``
     - out
     - 8
     -
     - Chain outputs, low in the RTL and driven by the chains once they are stitched

HBURST, HPROT and HMASTLOCK are not ports, since the slave serves single word
transfers and ignores them.

.. list-table:: Port timing
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Budget
   * - ``afe_*``
     - 330 ps input delay
   * - ``bin_valid``, ``bin_data``, ``bin_ready``
     - 425 ps output and input delay
   * - ``ahb_*``
     - 1.5 ns input and output delay
   * - ``rst_n``
     - 470 ps input delay
   * - ``scan_in``, ``scan_out``
     - 30% of the period in ``shift``, on the clock of their chain

Sample stream
-------------

The AFE controller sends one complex sample per cycle at most, qualified by
``afe_valid``. There is no ready. The design accepts a sample in any cycle, and
tests can run faster than 100 MS/s, which is one sample every 10.625 cycles of
``clk`` (12.5 cycles at the speed grade's 800 ps).

A symbol is the sample with ``afe_first`` high and the valid samples that follow it,
4,096 of them in all for a data symbol and 512 for a preamble. ``afe_short`` is read
only with ``afe_first`` and chooses the size. ``afe_data0`` goes to the real rail
and ``afe_data1`` to the imaginary rail of the FFT. Port 0 leaves in bits [23:0] of
``bin_data`` and port 1 in bits [47:24].

As an example, a preamble is 512 cycles in which ``afe_valid`` is high, the first of
them with ``afe_first`` and ``afe_short`` high as well. Cycles with ``afe_valid``
low may fall anywhere in between.

The design ignores the following.

* All inputs of the sample port in a cycle with ``afe_valid`` low.
* ``afe_short`` in a cycle without ``afe_first``.
* Samples that belong to no symbol being filled: those after the last sample of a
  symbol and before the next ``afe_first``, those of a dropped symbol, those that
  arrive after a compute reset before the first ``afe_first``, and those of a symbol
  that was not started.
* An ``afe_first`` while CONTROL.rx_enable is 0. The symbol is not started and
  counts nowhere, neither in the symbol numbers nor in DROP_COUNT.

A symbol that is still short of its last sample when the next ``afe_first`` arrives
is abandoned. It leaves nothing, is not counted as dropped, and its buffer goes to
the new symbol. Its number is spent all the same, and it moves the elapsed count
of doc/arithmetic.rst as a kept symbol does. If that ``afe_first`` comes while
rx_enable is 0, the buffer is freed.

Bin stream
----------

.. list-table:: ``bin_data`` fields
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [11:0]
     - Port 0 I, two's complement
   * - [23:12]
     - Port 0 Q
   * - [35:24]
     - Port 1 I
   * - [47:36]
     - Port 1 Q
   * - [58:48]
     - Bin index m, 0 to 2,047
   * - [59]
     - Last bin of the symbol (m = 2,047)
   * - [63:60]
     - Data symbol number n, modulo 16

Only data symbols produce bins, 2,048 words each, in natural order from m = 0 to
2,047. Symbols leave in the order in which they arrived. A preamble produces no
bins, and neither does a dropped symbol, nor a data symbol that the back end skips
because the channel table is not valid. The table is invalid from a compute reset
until the first preamble after it has been estimated.

A word is transferred on a rising edge of ``clk`` with ``bin_valid`` and
``bin_ready`` both high. Once ``bin_valid`` is high, ``bin_valid`` and ``bin_data``
hold until that transfer. The only exception is a compute reset. Since ``rst_n`` is
registered once, ``bin_valid`` is low from the second rising edge of ``clk`` at
which ``rst_n`` is low, whatever the word. ``bin_ready`` may rise and fall in any
cycle, with or without ``bin_valid``. With ``bin_ready`` held high, the 2,048 bins
of a symbol leave in 2,048 consecutive cycles.

The symbol number counts each 4,096-point ``afe_first`` since the last 512-point
``afe_first``, whether the symbol was kept or dropped, starting from 0. A symbol
after two drops therefore carries a number two higher than the one before it.

The SCO ramp of a data symbol grows with the time since the start of its preamble
run. Since the guard intervals never reach the sample port, the packer adds the
guard lengths of GUARD_START and GUARD_PAYLOAD to the 512 or 4,096 samples of every
symbol it starts, kept or dropped (doc/arithmetic.rst, Elapsed count). The guard
registers must therefore describe the frame being received.

AHB-Lite
--------

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Address
     - Access
     - Contents
   * - 0x0000 to 0x0FFF
     - registers
     - Register file, offsets listed below. Any other offset is unmapped.
   * - 0x4000 to 0x5FFF
     - read only
     - Channel table of port 0, entry m at 0x4000 + 4m
   * - 0x6000 to 0x7FFF
     - read only
     - Channel table of port 1, entry m at 0x6000 + 4m
   * - any other
     -
     - Unmapped

A table entry reads as Lc in bits [15:0] and the phase in bits [31:16], exactly as
stored. Lc = 0x8000 marks a carrier without a usable channel.

Transfers
~~~~~~~~~

A transfer starts in a cycle with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
high (NONSEQ or SEQ). IDLE and BUSY transfers get a zero-wait OKAY response. Only
word transfers are served, ``ahb_hsize`` = 2 at an address with bits [1:0] = 0.

A served transfer crosses to ``clk`` through the register bridge, and its data phase
holds ``ahb_hreadyout`` low until the compute domain has answered. A register write
takes about six wait cycles of ``hclk``. A table read takes a few ``clk`` cycles
more, since it waits for a cycle in which the estimator and the equalizer leave the
table free, and a transfer that follows at once also waits for the previous
handshake to return to idle. A write has taken effect in the compute domain when its
OKAY response is given. A read returns the value at one ``clk`` edge during the
transfer. ``ahb_hrdata`` is defined only in the last cycle of an OKAY read.

The slave gives an ERROR response, two cycles with ``ahb_hresp`` high of which the
first has ``ahb_hreadyout`` low, for each of these transfers. None of them has any
effect.

* ``ahb_hsize`` other than 2, or an address with bits [1:0] other than 0.
* An unmapped address, including register offsets that are not listed.
* A write to either channel table.
* Any transfer while the fabric domain sees the compute domain in reset, and for
  three ``hclk`` cycles after it sees that reset end (see Resets below).

A write to a read-only register is ignored with OKAY, and so are the write data bits
of reserved fields. Reserved bits read as 0.

A table read returns whatever the table holds, even while it is not valid. After a
compute reset it is what the table held before the reset, and after power-up it is
undefined until the first preamble has been estimated.

Registers
---------

The register file is in the compute domain. Offsets are byte addresses.

.. list-table::
   :header-rows: 1
   :widths: 9 17 12 13 49

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4A495258
     - "JIRX"
   * - 0x004
     - VERSION
     - RO
     - 0x00020000
     -
   * - 0x008
     - CONTROL
     - RW
     - 0x00000001
     - [0] rx_enable. While it is 0 the packer starts no new symbol.
   * - 0x00C
     - STATUS
     - RO, W1C [0]
     - 0x00000000
     - [0] overflow, sticky. [1] table_valid. [2] FFT busy, or a full buffer
       waiting for it, including the cycle in which the engine takes it. [3] back
       end busy, from the cycle in which the engine finishes a symbol until the
       last bin of that symbol has left and its tracking step has ended. A symbol
       thus shows bit 2 or bit 3 in every cycle from the end of its filling until
       it is done. Writing 1 to [0] clears overflow and DROP_COUNT.
   * - 0x010
     - DROP_COUNT
     - RO
     - 0x00000000
     - [15:0] symbols dropped, saturating at 0xFFFF
   * - 0x014
     - LMS_CONFIG
     - RW
     - 0x00650201
     - [0] constellation (0 BPSK, 1 QPSK). [15:8] LMS_SYMBOLS, 255 for all data
       symbol of the frame. [19:16] MU_START. [23:20] MU_MAX.
   * - 0x018
     - SCO_GAIN
     - RW
     - 0x00001824 (6180)
     - [15:0] unsigned gain from the preamble phase drift to the slope
   * - 0x01C
     - SCO_TRACK_GAIN
     - RW
     - 0x00000100 (256)
     - [15:0] unsigned gain of release 1.0's proportional tracking loop, used
       only while SCO_TRACK_SHARE is 0
   * - 0x020
     - SCO_SLOPE
     - RO
     - 0x00000000
     - [31:0] sigma, two's complement, 2^-32 phase units per data carrier per
       sample
   * - 0x024
     - EXPONENT
     - RO
     - 0x00000000
     - [4:0] block exponent of the last data symbol output. [12:8] block
       exponent of the last preamble estimated.
   * - 0x028
     - SYMBOL_COUNT
     - RO
     - 0x00000000
     - [15:0] data symbols output, wrapping
   * - 0x02C
     - PREAMBLE_COUNT
     - RO
     - 0x00000000
     - [15:0] preambles estimated, wrapping
   * - 0x030
     - GUARD_START
     - RW
     - 0x02F40728
     - [12:0] FIRST_GUARD (1,832), samples that do not reach the port between
       the end of the last preamble and data symbol 0. [28:16] HEAD_GUARD (756),
       the guard before each of data symbols 1 to HEAD_SYMBOLS.
   * - 0x034
     - GUARD_PAYLOAD
     - RW
     - 0x0002022C
     - [12:0] PAYLOAD_GUARD (556), the guard before every later data symbol.
       [19:16] HEAD_SYMBOLS (2).
   * - 0x038
     - SCO_TRACK_SHARE
     - RW
     - 0x0000C000
     - [15:0] unsigned share of the normalized tracking loop (release 1.1),
       shifted right by 2 * ceil(log2(P + 1)) after a run of P linked preamble
       pairs (release 2.3). 0 selects the proportional loop of SCO_TRACK_GAIN.

At reset LMS_CONFIG selects QPSK, LMS on data symbols 0 and 1 after each preamble,
MU_START = 5 and MU_MAX = 6. Release 2.3 raised MU_START from 2, since under a real
sampling clock each LMS symbol also writes its own leakage between carriers into the
table (doc/arithmetic.rst, LMS update). SCO_GAIN = 6180 suits 512-sample preambles sent back to
back, whatever the guards. The guard registers hold sample counts at 100 MS/s. At
reset, data symbol 0 follows the last preamble after a guard of 1,832 samples,
symbols 1 and 2 follow after 756 and every later symbol after 556. A write to them
takes effect from the next symbol that starts at the sample port, because the
packer reads them in the cycle of that symbol's ``afe_first``. doc/arithmetic.rst
gives the arithmetic of these fields.

After each LMS symbol the tracking loop corrects sigma from the phase errors of that
symbol (doc/arithmetic.rst, SCO tracker). Release 1.1 adds the normalized loop, which
runs whenever SCO_TRACK_SHARE and SCO_TRACK_GAIN are both not 0, and so from reset.
Each LMS symbol then removes the share ``1.3324 * share / 2^16`` of the remaining
slope error, whatever its elapsed value, and the ramp takes out what the LMS has
written into the table. After a frame's run of P linked preamble pairs the share is
SCO_TRACK_SHARE shifted right by ``2 * ceil(log2(P + 1))``, since the preamble run then
measures the slope better than an LMS symbol does (doc/arithmetic.rst, SCO tracker).
After a single preamble the reset value 0xC000 removes all of the error (0.999), and
after eight preambles about 1.6% of it on each LMS symbol. Every value of the field
keeps the loop stable with LMS on any number of data symbols. The largest, 0xFFFF,
overshoots by a third on each step and still settles. Under release 1.1's rules (the
last pair alone and the share unshifted), with the offset as a delay of each symbol's
start and LMS on the frame-control symbols only, the accuracy needed a share near the
reset value, because two steps leave about ``(1 - k)^2`` of the preamble's error, and a
share within 0x9C00 to 0xE400 kept a preamble error of three standard deviations within
0.3 degrees. Release 2.3's shift scales whatever share software writes by the same
factor.

With SCO_TRACK_SHARE = 0, release 1.0's proportional loop runs, whose share grows with
the symbol's elapsed value t. It diverges once SCO_TRACK_GAIN times t passes 6.4e9 on
any LMS symbol, and even at 0xFFFF it holds no better than 3.5 degrees on a 20-symbol
tone-mapped frame at the normal preamble amplitude (runs/sco_tracking.rst). Under it,
software may write any SCO_TRACK_GAIN while LMS runs on data symbols 0 and 1 only (the
reset LMS_CONFIG), and must keep it at 256 or below when LMS_SYMBOLS is larger.
SCO_TRACK_GAIN = 0 selects the proportional loop too, which then holds sigma at the
preamble's value, so software written for release 1.0 that turns tracking off in that
way still does. Other values of SCO_TRACK_GAIN have no effect while the normalized
loop runs, so such software gets the normalized loop.

The ramp is right only while the elapsed count has not wrapped, which takes 2^24
samples (168 ms) after the frame's last preamble. Every IEEE 1901 frame is far
shorter, and both loops give wrong bins past that point.

Release 1.1 keeps VERSION at 0x00020000. Software tells the releases apart by a read
of SCO_TRACK_SHARE, which release 1.0 answers with an ERROR response. Since either
release also answers ERROR while the compute domain is in reset and for three ``hclk``
cycles after (see Resets), the probe counts only between two reads of ID that end
OKAY.

The status registers count only what the back end has completed. SYMBOL_COUNT and
EXPONENT[4:0] change when the last bin of a data symbol has left and the tracking step
of an LMS symbol has ended, and a skipped symbol changes neither. A read of SCO_SLOPE
that follows a change of SYMBOL_COUNT therefore returns the sigma that the symbol left. PREAMBLE_COUNT and EXPONENT[12:8] change when a preamble has
been estimated. SCO_SLOPE reads the current sigma. A preamble with number 0 clears it as the
back end starts that preamble, a preamble that measures the slope sets it as its
estimate ends, and an LMS symbol changes it once its last bin has been equalized,
which can be before that bin has left the port. The busy bits are 0 once each symbol
received has left or been skipped and the back end is idle.

Resets
------

Each domain can be reset alone, and neither reset needs the other. Both resets are
synchronous and need their clock running. ``hclk`` may stop while no transfer is in
flight and ``ahb_hresetn`` is high. The receiver carries on, and a compute reset
during the stop gives its ERROR window once ``hclk`` runs again.

Compute reset
~~~~~~~~~~~~~

``rst_n`` is registered once. The first rising edge of ``clk`` at which ``rst_n``
is low only captures it, and the reset acts at the next edge and at one more edge
for each further cycle that ``rst_n`` stays low, so a pulse of one cycle is a full
reset. It clears all receiver state and returns the
register file to the reset values above, the guard registers included. Software
must write its configuration again afterwards. Both buffers become empty, all
symbols in flight are lost and ``bin_valid`` goes low. The channel table keeps its
contents but becomes invalid, so each data symbol is skipped until a preamble has
been estimated, and ``bin_valid`` stays low until then. After release the packer
ignores samples until the first ``afe_first``, which is taken even in the first
cycle after ``rst_n`` rises.

No SRAM macro is enabled while its domain is in reset. At each rising edge of
``clk`` that follows an edge at which the reset acts, every macro has its chip enable
and its write enable low.

The fabric side learns of the reset through a flag that the compute side raises in
reset and keeps up until the fabric side has seen it, so that even a one-cycle reset
is seen. From the ``hclk`` cycle in which the slave sees the flag until three
``hclk`` cycles after it sees the flag drop, each transfer gets an ERROR response.
The third of those cycles is the last one that answers ERROR. The flag drops in the
cycle after the reset ends, or later if the fabric side has not yet seen it. A
transfer that has not completed when the slave sees the flag also ends with ERROR.
If its acknowledge reaches the slave first, it ends with OKAY, and its write was
made before the reset and is undone by it. The compute side takes no request while
its flag is up, so a write in flight is either undone by the reset or never made.
The first transfer after that window is served as usual.

A second reset that ends before the compute side has seen the fabric side's
acknowledgment of the first one drop is taken as part of the first. Its flag drops in
the cycle after it ends, and the window then closes three ``hclk`` cycles after the
slave sees that drop, which is earlier than after a reset on its own. The compute
side sees the acknowledgment drop at most one ``hclk`` cycle and three ``clk``
cycles after the slave saw the flag drop, while the slave refuses new transfers for
three ``hclk`` cycles from then. With a ``clk`` period under two thirds of the
``hclk`` period (941 ps against 3 ns) such a second reset therefore falls inside
the first one's window, no transfer is in flight during it, and every transfer is
still served correctly. With a slower ``clk`` the second reset can meet a transfer in
flight, which the bridge does not guard against.

Fabric reset
~~~~~~~~~~~~

A fabric reset returns the AHB-Lite slave and its half of the bridge to idle, with
``ahb_hreadyout`` high and ``ahb_hresp`` low from the first ``hclk`` edge at which
``ahb_hresetn`` is low. The receiver carries on, the registers keep their values,
and samples and bins are not affected.

A transfer whose data phase is cut by the reset gets no response. If its request had
already reached the compute side, which takes about three ``clk`` cycles after the
slave has sent it, the access completes there and a write takes effect. Otherwise
the transfer is lost. Software that resets the fabric alone should therefore read
back, or write again, a register it was writing at the time.

The two halves of the bridge then clear the handshake before the next transfer. The
fabric side raises its reset flag to the compute side in the first cycle of the reset
and holds it until it sees the compute side's acknowledge, and at least until the
fourth ``hclk`` edge after the last cycle with ``ahb_hresetn`` low. The compute side
sees the flag through a synchronizer and takes no new request while it is up. It
finishes an access that it had already accepted, without returning its read data,
then raises its acknowledge and holds it until the flag drops. After a compute reset
it answers only once its own reset flag has cleared. The fabric side sends its next
request once the flag is down and the acknowledge has fallen again, so no
acknowledgment from before the reset can complete a later transfer. A transfer in the
first ``hclk`` cycle after ``ahb_hresetn`` rises is captured and served, about five
``hclk`` cycles later than usual with ``clk`` at 800 ps and up to ten later with
``clk`` at two thirds of the ``hclk`` period, and later still when an access was in
flight. This holds while the ``clk`` period is at most two thirds of the ``hclk``
period.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - AHB-Lite read of a table entry against an estimator or LMS write of the
       same entry
     - The read returns the entry either as it was before the write or as
       written, never a mix of the two, and which one is free. The estimator and
       the equalizer take the table first, but they leave it free in most cycles
       and in all cycles of a stall. A read waits a few ``clk`` cycles at most.
   * - AHB-Lite transfer while the compute domain is in reset, or within three
       ``hclk`` cycles after the fabric sees that reset end
     - ERROR, and no effect. A transfer that has not completed when the fabric
       sees the reset also ends with ERROR.
   * - AHB-Lite transfer in the first ``hclk`` cycle after that window
     - Served as usual.
   * - AHB-Lite transfer cut in its data phase by a fabric reset
     - No response. The access completes in the compute domain if its request
       had reached it, and is lost otherwise.
   * - AHB-Lite transfer in the first ``hclk`` cycle after ``ahb_hresetn`` rises
     - Served as usual, or ERROR while the compute side's reset flag is up. A
       fabric reset ends the three-cycle tail of a compute reset's ERROR window.
   * - ``afe_first`` in the first ``clk`` cycle after ``rst_n`` rises
     - Taken as the start of a symbol.
   * - ``afe_first`` while a symbol is still being filled
     - The unfinished symbol is abandoned and the new one takes its buffer.
   * - A symbol starts while neither buffer is empty and the packer fills neither
     - The symbol is dropped whole. STATUS.overflow is set and DROP_COUNT goes up
       by one. The number of the symbol is spent, and the next kept data symbol
       carries the right number and SCO ramp.
   * - Write of LMS_CONFIG, SCO_GAIN, SCO_TRACK_GAIN or SCO_TRACK_SHARE while a
       symbol is in the back end
     - The symbol in the back end keeps the values it took at its start. The new
       value applies from the next symbol that the back end starts, which may be
       one that was already received. A write that lands in the same ``clk``
       cycle as a symbol starts applies from the symbol after it.
   * - Write of GUARD_START or GUARD_PAYLOAD while symbols are in flight
     - Symbols already started keep the elapsed values they took at their
       ``afe_first``. The new value applies from the next ``afe_first`` that
       starts a symbol, kept or dropped. A write that lands in the same ``clk``
       cycle as that ``afe_first`` applies from the symbol after it.
   * - Write of CONTROL.rx_enable while a symbol is being filled
     - The symbol being filled completes. Clearing rx_enable stops only the next
       ``afe_first``.
   * - ``bin_ready`` held low for a long time
     - The back end stops with the symbol at the bin port, whose buffer stays busy
       until the separator has read it. One more symbol is kept in the other
       buffer, or two if the separator had already released the first buffer.
       Each symbol that starts after that is dropped, counted in DROP_COUNT
       (saturating at 0xFFFF) and flagged in STATUS.overflow, and STATUS bits 2
       and 3 stay 1. When ``bin_ready`` rises, the held symbol and then the kept
       ones leave, and the dropped ones never appear. SYMBOL_COUNT counts only
       the symbols whose last bin has left.
   * - Compute reset while a bin waits for ``bin_ready``
     - The word is withdrawn, and ``bin_valid`` goes low without a transfer.
   * - STATUS write of 1 to bit 0 close to a drop
     - The clear acts at one ``clk`` edge during the transfer, and a drop may fall
       on either side of it. A drop at the same edge counts after the clear, so
       overflow stays set and DROP_COUNT reads 1.
   * - AHB-Lite read of a status register in the cycle in which it changes
     - The old or the new value, order free.
