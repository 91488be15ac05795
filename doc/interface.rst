Jilin-IRX interface
===================

Jilin-IRX has three interfaces besides its clocks, resets and scan pins. Samples
come in from the AFE controller on ``clk``, equalized bins leave to the demapper on
``clk``, and AHB-Lite on ``hclk`` carries configuration, status and tone-map reads
of the channel table. This document gives everything that can be seen at these
ports, so that a testbench can be written from it. The arithmetic behind the bin
values is in doc/arithmetic.rst.

Ports
-----

Every input is sampled and every output driven on the rising edge of its clock.
The module header lists the ports in this order.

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
     - Compute clock, 941 ps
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
   * - ``bin_ready``
     - in
     - 1
     - ``clk``
     - The demapper takes ``bin_data`` in this cycle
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
     - Scan shift enable, also the test enable of every clock gate, 0 in function
   * - ``scan_mode``
     - in
     - 1
     -
     - Scan mode, holds every SRAM disabled, 0 in function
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

Sample stream
-------------

The AFE controller sends one complex sample per cycle at most, qualified by
``afe_valid``. There is no ready. The design accepts a sample in every cycle, so
tests can run faster than 100 MS/s, which is one sample every 10.625 cycles of
``clk``.

A symbol is the sample with ``afe_first`` high and the samples that follow it,
4,096 of them in all for a data symbol and 512 for a preamble. ``afe_short`` is
read only with ``afe_first`` and chooses the size. ``afe_data0`` goes to the real
rail and ``afe_data1`` to the imaginary rail of the FFT, so port 0 leaves in bits
[23:0] of ``bin_data`` and port 1 in bits [47:24].

As an example, a preamble is 512 cycles with ``afe_valid`` high, of which the first
has ``afe_first`` and ``afe_short`` high. Cycles with ``afe_valid`` low may fall
anywhere in between.

The design ignores the following.

* Every input of the sample port in a cycle with ``afe_valid`` low.
* ``afe_short`` in a cycle without ``afe_first``.
* Samples that belong to no symbol being filled: those after the last sample of a
  symbol and before the next ``afe_first``, those of a dropped symbol, those that
  arrive after a compute reset before the first ``afe_first``, and those of a
  symbol that was not started.
* An ``afe_first`` while CONTROL.rx_enable is 0. The symbol is not started and
  counts nowhere, neither in the symbol numbers nor in DROP_COUNT.

A symbol that is still short of its last sample when the next ``afe_first``
arrives is abandoned. It leaves nothing, is not counted as dropped, and its buffer
goes to the new symbol. Its number is spent all the same. If that ``afe_first``
comes while rx_enable is 0, the buffer is freed.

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
``bin_ready`` both high. Once ``bin_valid`` is high, ``bin_valid`` and
``bin_data`` hold until that transfer. The only exception is a compute reset. Since
``rst_n`` is registered once, ``bin_valid`` is low from the second rising edge of
``clk`` at which ``rst_n`` is low, whatever the word. ``bin_ready`` may rise and fall in any cycle, with or without
``bin_valid``. With ``bin_ready`` held high, the 2,048 bins of a symbol leave in
2,048 consecutive cycles.

The symbol number counts every 4,096-point ``afe_first`` since the last 512-point
``afe_first``, whether the symbol was kept or dropped, starting from 0. A symbol
after two drops therefore carries a number two higher than the one before it.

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

A transfer starts in a cycle with ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` high (NONSEQ or SEQ). IDLE and BUSY transfers get a zero-wait
OKAY response. Only word transfers are served, ``ahb_hsize`` = 2 at an address
with bits [1:0] = 0.

A served transfer crosses to ``clk`` through the register bridge, so its data
phase holds ``ahb_hreadyout`` low for several ``hclk`` cycles. A write takes effect
in the compute domain before its OKAY response. A read returns the value at one
``clk`` edge during the transfer.

The slave gives an ERROR response, two cycles with ``ahb_hresp`` high of which the
first has ``ahb_hreadyout`` low, for each of these transfers. None of them has any
effect.

* ``ahb_hsize`` other than 2, or an address with bits [1:0] other than 0.
* An unmapped address, including register offsets that are not listed.
* A write to either channel table.
* Any transfer while the fabric domain sees the compute domain in reset, and for
  three ``hclk`` cycles after it sees that reset end.

A write to a read-only register is ignored with OKAY. Reserved bits read as 0 and
ignore writes.

Registers
---------

The register file is in the compute domain. Every offset is a byte address.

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
     - 0x00010000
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
     - [0] overflow, sticky. [1] table_valid. [2] FFT busy. [3] back end busy.
       Writing 1 to [0] clears overflow and DROP_COUNT.
   * - 0x010
     - DROP_COUNT
     - RO
     - 0x00000000
     - [15:0] symbols dropped, saturating at 0xFFFF
   * - 0x014
     - LMS_CONFIG
     - RW
     - 0x00620201
     - [0] constellation (0 BPSK, 1 QPSK). [15:8] LMS_SYMBOLS, 255 for every data
       symbol of the frame. [19:16] MU_START. [23:20] MU_MAX.
   * - 0x018
     - SCO_GAIN
     - RW
     - 0x00001B6B (7019)
     - [15:0] unsigned gain from the preamble phase drift to the slope
   * - 0x01C
     - SCO_TRACK_GAIN
     - RW
     - 0x00000100 (256)
     - [15:0] unsigned gain of the tracking loop
   * - 0x020
     - SCO_SLOPE
     - RO
     - 0x00000000
     - [31:0] sigma, two's complement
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

At reset LMS_CONFIG selects QPSK, LMS on data symbols 0 and 1 after each
preamble, MU_START = 2 and MU_MAX = 6.

The status registers count only what the back end has completed. SYMBOL_COUNT and
EXPONENT[4:0] change when the last bin of a data symbol has left, and a skipped
symbol changes neither. PREAMBLE_COUNT and EXPONENT[12:8] change when a preamble
has been estimated. SCO_SLOPE is sigma after the last completed symbol. The busy
bits are 0 once every symbol received has left or been skipped and the back end
is idle.

Resets
------

Each domain can be reset alone, and neither reset needs the other.

A compute reset (``rst_n`` low) clears all receiver state and the register file to
the values above. Both buffers become empty, and every symbol in flight is lost.
``bin_valid`` goes low as described under Bin stream and stays low until a data
symbol after a new preamble has been equalized. The channel table keeps its
contents but becomes invalid, so every data symbol is skipped until a preamble has
been estimated. The packer ignores samples until the first ``afe_first`` after
release, which may come in the first cycle after ``rst_n`` rises and is taken.
Meanwhile the AHB-Lite slave answers every transfer with ERROR, from the cycle in
which it sees the compute reset until three ``hclk`` cycles after it sees the reset
end. A transfer already waiting for the compute side when that starts completes
with ERROR. A transfer in the first cycle after that window is served.

A fabric reset (``ahb_hresetn`` low) returns the AHB-Lite slave and its half of
the bridge to idle, with ``ahb_hreadyout`` high and ``ahb_hresp`` low. A transfer
already handed to the compute side completes there, so a write takes effect, and
its response is dropped. The compute half sees the fabric reset through its
synchronizer and clears its handshake state, so that no stale acknowledgment can
complete a later transfer. The receiver itself carries on, and samples and bins
are not affected. A transfer in the first ``hclk`` cycle after ``ahb_hresetn``
rises is captured and served.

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
       written, never a mix of the two. Which one is free. A read is never held
       off for more than a few ``clk`` cycles, because the estimator and the
       equalizer leave the table free in most cycles and in every stalled one.
   * - AHB-Lite transfer while the compute domain is in reset, or within three
       ``hclk`` cycles after the fabric sees that reset end
     - ERROR, and no effect. A transfer that was waiting for the compute side
       when the reset began also ends with ERROR.
   * - AHB-Lite transfer in the first ``hclk`` cycle after ``ahb_hresetn`` rises
     - Served as usual.
   * - ``afe_first`` in the first ``clk`` cycle after ``rst_n`` rises
     - Taken as the start of a symbol.
   * - A symbol starts while both buffers are busy and the packer fills neither
     - The symbol is dropped whole. STATUS.overflow is set and DROP_COUNT goes up by
       one. The symbol's number is spent, so the next kept data symbol carries the
       right number and SCO ramp.
   * - Write of LMS_CONFIG, SCO_GAIN or SCO_TRACK_GAIN while a symbol is in the
       back end
     - The symbol in the back end keeps the values it took at its start. The new
       value applies from the next symbol that the back end starts, which may be
       one that was already received.
   * - Write of CONTROL.rx_enable while a symbol is being filled
     - The symbol being filled completes. Clearing rx_enable stops only the next
       ``afe_first``.
   * - ``bin_ready`` held low for a long time
     - The back end stops with the symbol it holds. The next symbol fills the other
       buffer and waits, and every symbol that starts after that is dropped, each
       counted in DROP_COUNT, with STATUS.overflow set. When ``bin_ready`` rises,
       the held symbol and then the waiting one leave, and the dropped ones never
       appear. SYMBOL_COUNT counts only the symbols that left.
   * - STATUS write of 1 to bit 0 in the same cycle as a drop
     - overflow stays set and DROP_COUNT becomes 1.
   * - AHB-Lite read of a status register in the cycle in which it changes
     - The old or the new value, order free.
