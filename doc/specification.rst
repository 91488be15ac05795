Jilin-IRX specification
=======================

Jilin-IRX is the receive baseband of our IEEE 1901 power-line modem, and there is
one per chip. It takes the two real receive ports of the AFE controller, 12-bit
samples at 100 MS/s with the guard interval already removed, and transforms each
OFDM symbol with one memory-based FFT. The 512-point preamble symbols give a channel
estimate for each port, and the 4,096-point data symbols leave equalized, bin by
bin, towards the demapper. The block is one flat hard macro on ASAP7 with ten SRAM
macros, and it runs at 1.0625 GHz (941 ps). Release 1.0 synthesizes to 55,045 cells, and
its signed-off layout holds 61,374, the macros counted in both. Release 1.1 synthesizes to
56,747 cells and holds 64,150 in the same layout, where the SCO tracking ECO removed 1,104
cells and added 3,880.

The bit-exact arithmetic of each step is in doc/arithmetic.rst, and the ports and
registers, with the cases where two requests meet, are in doc/interface.rst. This
document explains how the design is built and why it is built that way.

Targets
-------

The targets hold at SS, 0.63 V, 100 C with 5% on-chip variation, and hold is also
met at FF.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Value
   * - Compute clock ``clk``
     - 1.0625 GHz (941 ps)
   * - Fabric clock ``hclk``
     - 333 MHz (3.0 ns), asynchronous to ``clk``
   * - Scan shift, both clocks
     - 100 MHz (10 ns)
   * - Clock uncertainty
     - 28 ps setup, 8 ps hold
   * - Sample inputs
     - 330 ps input delay
   * - Bin port, both directions
     - 425 ps
   * - AHB-Lite, both directions
     - 1.5 ns
   * - Signal routing layers
     - M1 to M7
   * - Static IR drop
     - 3% on each rail
   * - SLVT cells
     - at most 25% of all cells
   * - SRAM read to write-back of one sample
     - at most 14 cycles
   * - Last sample of a 4,096-point symbol to its first bin
     - at most 6,400 cycles (3,300 at two butterflies)
   * - First to last bin of a 4,096-point symbol, ``bin_ready`` high
     - 2,048 cycles
   * - Starting utilization over the L-shaped outline
     - 47%

How a symbol goes through
-------------------------

A symbol starts with ``afe_first``, and ``afe_short`` tells a 512-point preamble
from a 4,096-point data symbol. The sample packer puts receive port 0 on the real
rail and port 1 on the imaginary rail of one complex sample, and one FFT serves both
ports. It collects four samples into a 128-bit bank row and writes the row into
whichever of the two sample buffers is filling.

Once the buffer is full, the FFT engine transforms it in place, pass by pass, with
one radix-4 butterfly per cycle. Each pass scales its outputs by just enough to stay
in 16 bits, and the shifts of all passes add up to the symbol's block exponent. The
other buffer fills with the next symbol meanwhile.

The back end then takes the transformed buffer. The separator reads bins k and N-k
together and splits them back into the spectra of the two real ports. A vectoring
CORDIC per port turns each bin into a log2 magnitude and a phase. From here on,
everything is adds and subtracts in the sign/log format. A preamble goes to the
channel estimator, which interpolates its 256 carriers by eight into the 2,048
entries of the channel table of each port. A data symbol goes to the equalizer,
which subtracts the channel entry and the sampling-clock phase ramp from each bin
and turns the result back into 12-bit I/Q with exp2 and a rotation CORDIC. Bins
leave on ``bin_data`` as one 64-bit word per cycle, with both ports of one bin in
it.

As an example, take a data symbol at 100 MS/s. Its 4,096 samples arrive over about
43,500 ``clk`` cycles. About 6,250 cycles after the last one, bin 0 of both ports
leaves, and bin 2,047 leaves 2,047 cycles later unless ``bin_ready`` holds it up.
The next symbol is already filling the other buffer by then.

Units
-----

The plan sized each unit before any RTL was written, and the plan column below keeps
those estimates. The synthesized column comes from a synthesis of the frozen RTL with
the project's script and constraints that kept each module as a block of its own but
optimized across their borders (runs/synthesis.rst). Its cells are exactly those of the
flat netlist of ``make synth``, 55,045 with the ten macros and 10,244 registers, only
sorted by unit. A macro counts as one cell.

.. list-table::
   :header-rows: 1
   :widths: 24 46 15 15

   * - Unit
     - Function
     - Plan
     - Synthesized
   * - Sample packer and buffer control
     - Pairs the ports, builds rows, frames symbols, tracks the buffers, detects
       overflow, counts elapsed samples
     - 1,000
     - 1,772
   * - Bank channels (4)
     - Per bank, an address and write-data select per macro, and the SRAM wrappers
       with eight macros
     - 3,500
     - 1,260
   * - FFT sequencer
     - Passes, groups, per-bank row addresses, pass drain, and the engine's own
       control
     - 1,500
     - 774
   * - Read and write shuffles
     - 512-bit read staging, lane select, write collect and rotation
     - 6,000
     - 4,540
   * - Radix-4 butterfly
     - One per cycle, or two radix-2 butterflies in the 512-point radix-2 pass
     - 2,000
     - 1,195
   * - Twiddle ROM and multipliers
     - Twiddles of three outputs, three complex multipliers
     - 14,000
     - 12,331
   * - Block scaler
     - Shift, round half up, headroom mask, block exponent
     - 1,500
     - 1,175
   * - Separator
     - X[k] and X[N-k] into two port spectra
     - 1,500
     - 1,624
   * - Vectoring CORDICs (2)
     - I/Q to log2 magnitude and phase, gain compensated
     - 5,000
     - 7,385
   * - Channel estimator
     - Phase unwrap, interpolation by eight, table writes
     - 2,500
     - 3,367
   * - SCO tracker
     - Slope between preambles, per-symbol ramp, tracking loop
     - 2,000
     - 1,811
   * - Equalizer
     - Log-domain subtract, slicer, LMS update, exp2, rotation CORDICs
     - 8,000
     - 12,321
   * - Bin output
     - Skid buffer, word format, ``be_advance``
     - 500
     - 615
   * - AHB-Lite slave, bridge, register file
     - Configuration, status, table reads
     - 2,000
     - 1,178
   * - Channel table
     - Two 256 x 256 macros with their write-data selects, bus reads of one entry
     -
     - 1,300
   * - Back-end control
     - Hands each transformed buffer to the back end
     -
     - 276
   * - Between units
     - Pin registers, the A/B read select of the bank channels, inverters at unit
       borders
     -
     - 2,121
   * - Total
     -
     - 51,000
     - 55,045

The total is 8% above the plan, but single units range from 36% of their estimate
(bank channels) to 177% (sample packer and buffer control). Where the difference is
large, these are the reasons.

* Sample packer and buffer control. The elapsed-count ramp (R12) added 547 cells
  here, a 24-bit count of sample periods that moves with the guard registers and its
  copy in each buffer's descriptor. The packer also holds a 128-bit bank row and 96
  bits of collected lanes.
* Bank channels. The 512-bit read select between buffers A and B is built at the top
  level beside the FFT and the separator, which read it (512 cells in the last row).
  With it the channels come to 1,772 cells, half the estimate, since each select takes
  one AND-OR cell a bit.
* FFT sequencer. It holds counters, 32 bits of bank addresses and the ten-stage delay
  line for each group's control, 266 registers with the engine's own, and little logic
  besides.
* Radix-4 butterfly. It is two stages of adders on 18-bit parts with 281 registers and
  no multiplication, which is all in the next row.
* Vectoring CORDICs. Each runs 14 iterations on a 21-bit datapath (two guard bits and
  the gain) and has a log2 converter of about 245 cells. Keeping every register as
  written costs the two CORDICs 723 cells, out of 1,014 for the whole design (a trial
  synthesis with registers left free gave 54,031 cells).
* Channel estimator. It holds the two table words that it interpolates (512 register
  bits) and four accumulators of 19 or 21 bits a port, 1,030 registers in all.
* Equalizer. It has a rotation CORDIC per port, 6,720 cells for both, each pipelined
  one iteration a stage on a 19-bit datapath with 612 registers. The read data of the
  table lasts one cycle, so both words are held (512 register bits), and the LMS update
  collects the eight new entries of each word before the write-back (512 more). The
  elapsed-count ramp added 310 cells (the 48-bit slope and ramp).
* AHB-Lite slave, bridge and register file. The register map has 14 registers (15 in
  release 1.1), and the bridge carries 13 address and 29 data bits in and 32 data
  bits back, so the four blocks need only 374 registers.
* Channel table and back-end control. The plan had no row for them. The two SRAM
  wrappers of the table hold 899 of its cells, each a 256-bit select of the equalizer's
  or the estimator's write data with its inverters, and most of the rest pick a 32-bit
  entry out of a word for the bus.
* Between units. Every register is a ``DFFHQN`` flop, which has an inverted output
  only, because the flops with a true output have no scan twin. In the whole design
  6,738 inverters sit right on a register output. This row holds 1,485 inverters, and
  more than half of them take a register of one unit to another.

Scan does not change these counts, since each flop is swapped for its scan twin one for
one. Layout adds 6,329 cells (buffers and clock trees), which gives the 61,374 placed
cells of the sign-off run of layout run 14 (runs/signoff_run3.rst).

At two butterflies the plan expected about 66,000 cells, and the first synthesis gave
70,747 (runs/synthesis.rst). The package parameter ``BUTTERFLIES`` selects 1 or 2, and the RTL supports both. The
rule is to keep whichever value brings the placed cell count nearest 50,000, since
both are within the range the customer allows. One butterfly placed at 58,920 cells,
and two start above 70,000 before any buffer. ``BUTTERFLIES`` is therefore 1. Two
butterflies would come with a floorplan of their own (a taller centre) and the
3,300-cycle latency bound.

SRAMs, clock gates and synchronizers sit behind wrappers (``sram_256x128``,
``sram_256x256``, ``clock_gate`` and ``sync_2ff``), so that the rest of the RTL
names no cell of the kit.

Sample buffers
--------------

Each of the two buffers (A and B) is four ``fakeram_256x128`` banks. A bank word
holds four complex samples (lanes) of 16-bit I and Q. A buffer holds 4,096 samples
and a 512-point symbol uses rows 0 to 63 only. Bank j of both buffers lives in one
bank channel, macros A_j and B_j side by side. Each macro has an address and
write-data select of its own, because the packer must be able to fill B_j in the
same cycle as the FFT writes A_j.

A buffer goes through five states in a fixed order.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - State
     - Meaning
   * - Empty
     - Free for the next symbol.
   * - Filling
     - The packer writes rows into it.
   * - Full
     - The last row is written and the buffer waits for the FFT engine.
   * - Transforming
     - The FFT engine works in it.
   * - Separating
     - The back end reads it. The buffer is released as soon as the separator has
       read its last row, before the last bin leaves.

A new symbol takes the buffer that the packer is still filling (the unfinished
symbol is abandoned) or else an empty one, buffer A first. If there is neither, the
symbol is dropped whole, the sticky overflow bit is set and DROP_COUNT goes up. The
engine takes the oldest full buffer, but only while it is idle and no transformed
symbol is waiting for the separator or being read by it, because the two share the
compute port of the bank channels. In steady operation at 100 MS/s one buffer fills
while the other is transformed and separated, and a symbol drops only when the back
end is held up for longer than a symbol, for example by ``bin_ready`` held low.

Each symbol carries a descriptor with its size, its number, its elapsed sample
count and the headroom mask of its samples. The number and the count both advance
at each ``afe_first`` whether the symbol is kept or dropped. The SCO ramp, the LMS
step and ``bin_data[63:60]`` therefore stay right after a drop. doc/arithmetic.rst
defines the numbering and the count.

FFT
---

The FFT is in place and decimates in frequency. At 4,096 points it runs six radix-4
passes, on base-4 digits d5 down to d0 of the sample index. At 512 points it runs
one radix-2 pass on the top bit and then four radix-4 passes.

Memory mapping
~~~~~~~~~~~~~~

Sample n is stored in lane d0 of row ``(n >> 2) & 255`` of bank ``(d5 + d4 + d3 + d2
+ d1) mod 4``, where d5 to d0 are its base-4 digits. The 512-point mapping is the
same over four base-4 digits and one base-2 digit, in rows 0 to 63. Since the bank
moves by one whenever a digit above d0 moves by one, the four inputs of a butterfly
on any of those digits always lie in four different banks, and a butterfly on d0
takes the four lanes of one word. Each output is written back to the location of the
input it replaces. The mapping is thus the same in all passes, and no sample moves.
The bit-exact mapping, pass order and twiddle exponents are in doc/arithmetic.rst.

Group schedule
~~~~~~~~~~~~~~

A group is the 16 samples of four butterflies. In passes 0 to 4 at 4,096 points its
four rows differ in the digit of the pass, lie in four banks and are read with one
512-bit access (each bank has its own row address). Butterfly l takes lane l of each
row, rotated by the bank offset of the group. In the last pass each bank word is one
butterfly. The group is computed over four cycles, collected, and written back with
one 512-bit access to the same rows. A new group is read every four cycles, so a
4,096-point pass takes 1,024 cycles and a 512-point pass 128. The table follows the
first butterfly of a group.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - 0
     - Row addresses go to the four banks
   * - 1
     - The four bank words land in the 512-bit read staging register at the centre
   * - 2
     - Lane select (the last butterfly of the group is selected at 5)
   * - 3, 4
     - Radix-4 butterfly, two adder stages
   * - 5 to 7
     - Twiddle multiply, three stages
   * - 8
     - Rounding and block scaling
   * - 9 to 12
     - Write collect (the last butterfly arrives at 12)
   * - 13
     - Write of the whole group into the four banks

Read to write-back is therefore 13 cycles, against the limit of 14. Reads fall on
cycles 0 mod 4 and writes on 1 mod 4, and the two do not meet in a bank. The FFT
unit bench measures the figure at the SRAM wrappers
(``fft_read_to_writeback_cycles``), because no top-level port shows it. It gives
13 cycles at both sizes, and 6,205 cycles for a whole 4,096-point transform.

Between passes the pipeline drains, about 14 cycles, because the shift of a pass
depends on the headroom mask of everything the previous pass wrote. The packer
builds the mask of the stored samples while it fills, and pass 0 starts at once. A
4,096-point transform must finish within 6 x (1,024 + 16) cycles.

With ``BUTTERFLIES`` = 2 a group is read every two cycles, reads fall on even and
writes on odd cycles of each bank, a pass takes 512 cycles and read to write-back is
11 cycles.

Back end
--------

The back end takes one symbol at a time, in arrival order, and drains before it
starts the next one. A data symbol that arrives while the channel table is not valid
(after a compute reset and before the first preamble has been estimated) is skipped
whole. It gives no bins and its buffer is released at once.

Separator
~~~~~~~~~

The separator forms bin m of each port from X[m] and X[(N - m) mod N]. At 4,096
points the bins 4a to 4a+3 sit in one row of all four banks. It reads that group in
one cycle and the mirror group in the next, and gives one bin per cycle. At 512
points it reads one sample per cycle and gives one bin every four cycles, which
leaves the estimator a read and a write slot of the table for each bin and AHB-Lite
the rest.

CORDICs
~~~~~~~

Each port has a vectoring CORDIC, 14 iterations with two guard bits, followed by a
log2 stage that takes the CORDIC gain off. It gives L (log2 magnitude, 10 fraction
bits), theta (a full turn is 65536) and a zero flag. Both preambles and data symbols
use it, and it sits between the separator and the estimator and equalizer, which
share its output.

Channel estimator
~~~~~~~~~~~~~~~~~

The estimator removes the reference phase of each preamble carrier, unwraps the
phase along the carriers and interpolates log magnitude and phase linearly by eight.
Table word k (entries 8k to 8k+7) is written once carrier k+1 has arrived, and the
last word is extrapolated from carriers 254 and 255. Before it writes a word, the
estimator reads the old one, whose entry 0 gives the phase of carrier k in the
previous preamble for the SCO tracker. The table becomes valid once word 255 is
written.

Each channel table is one ``fakeram7_256x256`` per port, eight 32-bit entries a word
(16-bit Lc and 16-bit phase). An Lc of -32768 is the zero flag, and such a bin
always leaves as zero.

SCO tracker
~~~~~~~~~~~

A sampling-clock offset turns the carriers of each data symbol by a phase that grows
with the carrier index and with the time since the preamble. The tracker keeps one
slope sigma per sample. A run of back-to-back preambles measures it from the phase
change between each preamble and the one started just before it, weighted by carrier
index and scaled by SCO_GAIN (6180 at reset, for 512-sample preambles sent back to
back), and from release 2.3 takes the mean over the run's pairs. The time comes from the packer, which counts the samples of every symbol it
starts, kept or dropped, and adds the guard lengths that GUARD_START and
GUARD_PAYLOAD give, since the guards never reach the sample port. Each data symbol
carries its count t in its descriptor. The receiver's clock stretches every symbol,
so a data bin carries the offset at the data symbol's centre and a preamble carrier
the offset where the chirp holds it in the preamble. The equalizer therefore
subtracts the ramp ``m * (t + m/4) * sigma`` from bin m with two 50-bit
accumulators, where t starts at 2,048 after the preamble, and after each LMS symbol
the phase errors refine sigma through the tracking loop (doc/arithmetic.rst, SCO
tracker).

The highest constellation of a tone-mapped payload is 1,024-QAM. Its corner point
lies 1.9 degrees from its neighbour, and a turn of 1.85 degrees puts it on a
decision boundary. The phase error that the SCO ramp leaves is taken as the mean over
bins 1,800 to 2,047 of each port, in each of the 20 data symbols that follow the
preambles with the reset guards (the last has t = 92,668), at 40 ppm and with the
preambles as strong as the data carriers, as a frame sends them. The stretched data
symbol spreads each carrier into its neighbours, about 17 dB below the carrier at bin
2,000 and 40 ppm, which no ramp can remove, so the phase error of a bin is measured
against the exact DFT of the samples received, with the channel and the true offset at
the symbol's centre divided out.

From release 2.3, with eight preambles as strong as the data carriers and the reset
registers, the slope after the LMS symbols is 0.096% off the true slope (one standard
deviation) at 40 ppm, which turns bins 1,800 to 2,047 of data symbol 19 (t = 92,668) by
0.60 degrees, and the stretched preamble's own leakage turns carriers 225 to 255 by
about 0.3 degrees on average and carrier 255 by up to 2.5 degrees, with the sign of
the offset. The mean phase error over those bins of each port stays within 2.1
degrees, three standard deviations and that leakage, in each of the 20 data symbols,
and within 0.5 degrees in about two frames of three (Release 2.3 below gives the
measurements). At 40 ppm the receiver's own error can therefore decide 1,024-QAM
points near the top of the band otherwise. On the frame of the accuracy case the level
limits the phase error to 500 mdeg.

Release 1.0 was far from 0.5 degrees. One preamble pair on the model's test channel
measures sigma to about 0.21 ppm (one standard deviation, whatever the offset), which
turns bin 1,924 of the last symbol by 3.3 degrees. Its tracking loop refines sigma
only on LMS symbols, which on a tone-mapped frame are the frame-control symbols, and
its share of the error grows with t, so at SCO_TRACK_GAIN = 0xFFFF it removes only
about 18% of the error there and diverges on long frames with LMS on every symbol. The
model's test frame ends at 4.24 degrees with the reset gain and at 3.49 degrees with
0xFFFF (runs/sco_tracking.rst).

Release 1.1 adds a normalized loop, on from reset and selected by the new register
SCO_TRACK_SHARE. It divides the phase error of each LMS symbol by the symbol's
elapsed value t, so one LMS symbol measures the whole remaining slope error and takes
out a share of it that does not depend on t. The LMS also writes part of each LMS
symbol's ramp error into the table entries, where it would stay as a fixed error on
every later symbol. The tracker therefore keeps the sum C of what the table has taken
since the preamble, and the equalizer takes three quarters of C out of the ramp slope
of each later symbol, which is what a table slope of C amounts to. The noise of one
step is the noise of the table's phases divided by t, and data symbol 1 lies fourteen
times further from the preamble than the preamble spacing, so the slope after it is
much more accurate than one preamble pair can give. Every value of the 16-bit share
keeps the loop stable. The product with the share and the division by t run
serially after the symbol's last bin, in about 60 cycles, while the back end waits in
its tail state as it does for the release 1.0 step. This leaves both latencies and
the output rate as they were, since data symbols at 100 MS/s start at least 43,520
cycles apart. doc/arithmetic.rst gives the rule and doc/interface.rst the register.

Release 1.1 is built as a functional ECO on release 1.0's routed database, whose RTL
and scripts stay as they were (runs/eco_sco.rst). The change adds 275 registers: the loop
selection, LMS step and elapsed value of each symbol, the table's share ``T >>> s``, the
compensation sum and its sum before saturation, the divider's remainder and count, the
signed quotient, four state bits, the ramp offset in the equalizer (40), and
SCO_TRACK_SHARE (16). The share itself goes into the gain register that release 1.0's
product already has. Synthesis gives 1,702 more cells than release 1.0
(56,747). The units table above gives release 1.0's synthesis by unit.

Equalizer and LMS
~~~~~~~~~~~~~~~~~

Equalizing a bin is two subtractions in the log domain. The log magnitude of the
channel is subtracted from that of the bin, and the channel phase plus the SCO ramp
from the phase of the bin. The block exponents of the symbol and of the preamble
enter as integer adds to the log magnitude. exp2 and a rotation CORDIC then give
12-bit I and Q. Each table word serves eight consecutive bins and is read once per
symbol. The ramp step ``t * sigma`` is multiplied out serially as the symbol starts,
and the first bin is not taken before it is complete.

The LMS update is decision-directed and needs to know the constellation of each
carrier it slices. The block does not know the tone map, and it therefore updates
only on symbols whose carriers all use one constellation (BPSK or QPSK). LMS_CONFIG
gives that constellation and the number of data symbols after each preamble that
update the table (the frame-control symbols, or 255 for a whole robust-mode frame).
Tone-mapped payload symbols are equalized with the table held and do not change
sigma. On an LMS symbol each entry moves by its log-magnitude and phase errors,
rounded by a step that shrinks from MU_START by one bit per symbol down to MU_MAX,
and each updated word is written back once its eight entries are done.

Bin output and flow control
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bins leave in natural order 0 to 2,047, one word per cycle while ``bin_ready`` is
high. The bin output keeps the output register and a two-word skid buffer, and it
makes ``be_advance`` from its registered occupancy. Each back-end pipeline register
moves only while ``be_advance`` is high, and no table access or SRAM read starts
while it is low. Since ``bin_ready`` arrives late in the cycle, it steers only the
word registers, and ``be_advance`` follows it one cycle later with room to spare in
the skid buffer.

While ``bin_ready`` is low the separator stops, its buffer stays in the separating
state, and the engine cannot start the next full buffer. A third symbol that starts
while both buffers are busy is dropped (see Sample buffers above).

Register bridge
---------------

AHB-Lite runs on ``hclk`` and the register file and channel table on ``clk``. The
AHB-Lite slave holds each transfer with HREADYOUT low while a four-phase request and
acknowledge handshake, with a two-flop synchronizer each way, carries it to the
compute side. Address, write data, the write flag and read data are held stable
while they cross. Only the request and acknowledge go through synchronizers. The
compute side raises a reset flag in reset and keeps it up until the fabric side has
acknowledged it, which lets the slave see even a one-cycle compute reset. The
fabric side likewise raises a flag in a fabric reset and keeps it up until the
compute side has finished any access in flight and acknowledged the flag, so no
acknowledgment from before a fabric reset can complete a later transfer. The register file
answers a register access in the next cycle and passes a table read to the channel
table, which serves it in the first cycle that neither the estimator nor the
equalizer uses the macros. Configuration registers are taken by the back end at the
start of each symbol.

A transfer to the compute side therefore takes a handful of ``hclk`` cycles. The
map, the transfer rules and the ERROR cases are in doc/interface.rst.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 941 ps
     - 10 ns
     - Datapath, buffers, channel table, register file, compute half of the bridge
   * - ``hclk``
     - 3.0 ns
     - 10 ns
     - AHB-Lite slave, fabric half of the bridge

The clocks are asynchronous. The only crossings are the bridge handshake and the
reset of each domain as the other sees it. Both modes bound them with
``set_max_delay -ignore_clock_latency 941`` (the constraints are in ps and fF) and
``set_false_path -hold``. No path inside a domain has an exception, the shuffle
paths at the centre included.

``rst_n`` resets the compute domain and ``ahb_hresetn`` the fabric domain, both
active low. The reset controller of the chip releases each in step with its clock,
and both clocks run during reset. Both are therefore timed inputs and used as
synchronous resets. This also keeps all registers scannable, since ASAP7 has no scan
flop with an asynchronous reset. ``rst_n`` is registered once beside its pin, and
the sample inputs are registered once at theirs. A sample in the first cycle after
release then meets a packer that is already out of reset. ``ahb_hresetn`` is used
directly, under the AHB-Lite input budget, and the slave captures an address phase
in the first cycle after release. Each domain sees the reset of the other through a
two-flop synchronizer. doc/interface.rst says what a reset of each domain alone does
at the ports.

There are two constraint modes. ``func`` covers both FFT sizes, because the size is
chosen per symbol, and holds ``scan_en`` and ``scan_mode`` at 0. ``shift`` is scan
shift with both at 1 and both clocks at 10 ns. Capture runs at the shift clock, for
stuck-at faults only.

Clock gating
~~~~~~~~~~~~

Each unit gates its clock through ``clock_gate``, which wraps the ICG of the kit.
The enable says that the unit has work, and the back-end units also stop on
``be_advance``. The FFT datapath, the CORDICs and the equalizer are stopped between
symbols. We force each enable on while its domain is in reset, because a synchronous
reset needs a clock edge to act. The test enable of all gates is ``scan_en``.

Scan
~~~~

All registers become scan flops after the floorplan, those of the synchronizers
included. There are eight chains, seven on ``clk`` and one on ``hclk``, stitched by
location after global placement. No chain crosses a domain or ends on the first
stage of a synchronizer. In the RTL ``scan_in`` is unused and ``scan_out`` is tied
low, and both are connected when the chains are stitched. ``scan_mode`` forces the
chip enable of the SRAMs low, and the macros are idle during shift.

Threshold voltages
~~~~~~~~~~~~~~~~~~

RVT and LVT cells are used freely and SLVT on at most 25% of the cells. Synthesis
and repair are given RVT and LVT only, which leaves SLVT unused unless a path needs
it later. The first placement holds 50,615 RVT and 8,295 LVT cells.

Latency
-------

The latency from the last sample of a 4,096-point symbol to its first bin is
budgeted below. The workload run of the testbench measures it at the ports as
``FIGURE symbol_latency_cycles``.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Step
     - One butterfly
     - Two butterflies
   * - Last sample to its row in the buffer
     - 3
     - 3
   * - Six passes
     - 6,144
     - 3,072
   * - Six drains
     - 84
     - 84
   * - Separator read and arithmetic
     - 6
     - 6
   * - Vectoring CORDIC, log2, subtract, exp2, rotation CORDIC
     - 45
     - 45
   * - Output register
     - 1
     - 1
   * - Total
     - about 6,283
     - about 3,211
   * - Limit
     - 6,400
     - 3,300

At one butterfly the workload run measures 6,246 cycles, and 2,048 cycles from the
first to the last bin of a symbol.

The read to write-back limit leaves one spare cycle in the group pipeline, and each
stage added there also lengthens the six drains. The wire across the centre must
therefore fit in the cycles above, without extra stages.

Floorplan
---------

The outline is an L, an a by b rectangle without its southwest notch of 0.35a by
0.4b, where the AFE controller sits. The notch is snapped to the site (0.054 um)
and row (0.27 um) grid. The outline is 250.668 by 250.02 um, derived under Sizes
and margins below.

.. code-block:: text

    y=250 +-----------------+---------------------------+-------------+
          | AHB-Lite slave, | [A2|ch2|B2]   [A3|ch3|B3] |         CT1 |
          | register file,  |  channels open south      |             |
    y=165 | twiddle ROM     +---------------------------+ separator,  |
          |                 |  centre: read and write   | CORDICs,    |-> bins
          |          packer |  shuffles, butterfly,     | equalizer   |   (east)
    y=100 +-----------------+  multipliers              |             |
          | notch (AFE      +---------------------------+             |
          | controller),    | [A0|ch0|B0]   [A1|ch1|B1] |         CT0 |
          | samples enter   |  channels open north      |             |
    y=0   +-----------------+---------------------------+-------------+
         x=0              x=88/93                    x=192  x=216  x=251

Macros
~~~~~~

Each bank j is a unit of A_j and B_j facing a channel of 12 um. The macros' pins are
on one long edge, with ``rd_out`` on the lower 37 um, ``wd_in`` in the middle and
the address, controls and clock at the top. We turn each unit so that its read pins
face the centre.

.. list-table::
   :header-rows: 1
   :widths: 18 22 14 14 32

   * - Macros
     - Position (lower left, um)
     - A_j
     - B_j
     - Reason
   * - Bank units 2, 3
     - (93.5, 164.9), (146.9, 164.9)
     - MY (pins east)
     - R0 (pins west)
     - Above the centre, channels open south, read pins at the bottom
   * - Bank units 0, 1
     - (93.5, 1.1), (146.9, 1.1)
     - R180
     - MX
     - Below the centre, flipped so that the read pins are at the top too
   * - CT0, CT1
     - (216.3, 1.1), (216.3, 164.9)
     - R0 (pins west)
     -
     - Face the separator, CORDICs and equalizer

Units are 8 um apart, and a back-end column of 24 um separates unit 1 and 3 from the
channel-table macros. The read pins of all banks then lie within about 90 um of the
centre. The notch is why the ring of banks is a sandwich and not a circle. Macros
keep R0, MY, MX or R180, because their pins are horizontal M4 stripes. Rows stop
2 um short of each macro. Each channel carries a soft blockage, so that global
placement leaves it to the pin wiring and to the hold buffers that repair adds
there, since each fakeram input needs 50 ps of hold.

The packer sits at the notch corner, next to the sample pins and the centre. The
twiddle ROM sits west of the centre, because its outputs have a cycle to spare. The
AHB-Lite slave and the register file sit in the northwest, under their pins.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 30 10 28

   * - Ports
     - Edge
     - Layer
     - Placement
   * - ``clk``, ``rst_n``
     - Notch corner, top inner edge
     - M5
     - 1.5 and 3.0 um west of the corner
   * - ``afe_valid``, ``afe_first``, ``afe_short``, ``afe_data0``
     - Notch, top inner edge
     - M5
     - From 5 um west of the corner, 1 um apart
   * - ``afe_data1``
     - Notch, east inner edge
     - M4
     - From 2 um below the corner, 1 um apart
   * - ``bin_ready``, ``bin_valid``, ``bin_data``
     - East, between CT0 and CT1
     - M4
     - From b/2 - 32.5 um upwards, 1 um apart
   * - ``hclk``, ``ahb_hresetn``, AHB-Lite
     - North, above the slave
     - M5
     - Evenly from x = 24 um to the width of the notch
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - North, west part
     - M5
     - From x = 3 um, 1 um apart

``clk`` enters at the notch corner, about 57 um west and 25 um south of the middle
of the centre, which is where the clock tree starts.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - Standard-cell rails
   * - M5
     - 0.12
     - 5.4
     - Straps over the standard cells
   * - M5
     - 0.12
     - 2.16
     - Straps across each macro, onto its M4 supply stripes
   * - M6
     - 0.288
     - 5.4
     - Straps
   * - M7
     - 0.544
     - 10.8
     - Straps
   * - M8
     - 1.6
     - 21.6
     - Straps and the supply pins

The M9 grid of the chip feeds the M8 pins, and the sign-off power sources model its
crossings at the pitch of the chip, not the whole strap.

The centre
~~~~~~~~~~

The centre is the known risk. Each pass moves 512-bit rows from the banks of the
active buffer into the read staging register, through the butterfly and the twiddle
multipliers, and back through the write collect, and the pattern changes every pass.
All eight buffer macros take turns as the active one, and both latencies are fixed.
The wire cannot hide in extra stages, and no shuffle path gets an exception. The
centre is meant for the shuffles, the butterfly and the multipliers, and it is sized
from their area with room for the buses.

Sizes and margins
-----------------

Area and outline
~~~~~~~~~~~~~~~~

The outline was first sized from an estimate. The first synthesis at one butterfly
(runs/synthesis.rst) gave the measured column, and the outline was redone from it.
It is frozen at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - First estimate
     - First synthesis
   * - Flops
     - 12,500
     - 9,974
   * - Other standard cells
     - 37,500
     - 44,293
   * - Flop area as scan flops (SDFHx1 is 0.3645 um2)
     - 4,556 um2
     -
   * - Other cells, at about 0.095 um2 in the plan
     - 3,563 um2
     -
   * - Standard cells after scan insertion
     - 8,119 um2
     - 8,506 um2
   * - 8 buffer macros, 16.72 by 84 um
     - 11,236 um2
     - 11,236 um2
   * - 2 channel-table macros, 33.25 by 84 um
     - 5,586 um2
     - 5,586 um2
   * - Cells and macros
     - 24,941 um2
     - 25,328 um2

The flops are counted at the area of their scan twins, because the swap comes after
synthesis. With plain flops the estimated cells would have come to about 7,200 um2,
and the outline would have started above 47%.

At 47% the L must hold about 25,330 / 0.47 = 53,900 um2, and the L is about 0.86ab.
The height is set by two macro rows of 84 um, a centre of about 80 um and the core
margins of 1.08 um, which gives b = 250.02 um (926 rows). The width then follows
from the area, and the site grid rounds it up.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - First outline
     - Now
   * - Outline a by b
     - 247.104 by 250.02 um
     - 250.668 by 250.02 um
   * - Notch
     - 86.508 by 99.9 um
     - 87.75 by 99.9 um
   * - Area of the L
     - 53,139 um2
     - 53,906 um2
   * - Utilization over the L, measured cells
     - 47.7%
     - 47.0%
   * - Utilization after placement
     - 48.4%
     - 47.7%

The first placement held 58,920 cells, the ten macros and about 5,000 timing, slew
and port buffers included. The signed-off layout holds 61,374 (see Units).

RTL freeze
~~~~~~~~~~

The RTL was first frozen at commit ``71b132c``. The last change before that freeze
gave the compute half of the bridge a registered copy of the fabric reset, because
the first placement showed the raw ``ahb_hresetn`` pin reaching the compute clock's
synchronizer (runs/placement.rst). A second review of the plan then showed that the
SCO ramp needs the elapsed sample count (R12 in doc/design_review.rst), so the RTL
was reopened for that one change (commit ``26a55c6``, 768 more cells) and the layout
was rebuilt from synthesis with the same scripts. The outline did not change:

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Item
     - Frozen value
   * - a by b
     - 250.668 by 250.02 um
   * - Notch (southwest)
     - 87.75 by 99.9 um (0.35a and 0.4b on the site and row grid)
   * - Area of the L
     - 53,906 um2, from 25,328 um2 of measured cells and macros at 47%
   * - Bounding box of the die
     - 62,672 um2

The RTL is frozen again at commit ``26a55c6``. Since then only the channel table's
assertions, and those of the channel estimator and the equalizer, have changed (commits
``c76388b`` and ``751a902``). They are hidden from synthesis, which
gives the same netlist byte for byte (runs/synthesis.rst). A change that is asked for
as an ECO after this point goes in on the routed database, with its RTL as a patch
that the build applies to a copy.

Centre area
~~~~~~~~~~~

The bank units span x = 93.5 to 192.3 um, and the macro rows leave 79.9 um between
them. The centre proper is 98.9 by 79.9 um (7,897 um2). The shuffles, butterfly and
multipliers that belong in it come to about 2,660 um2 at one butterfly in the first
estimate, a third of its area, which leaves the rest for the 512-bit buses and their
buffers. At two butterflies they grow to about 4,540 um2, more than half of the
centre, which is why that choice needs another floorplan.

The first placement (runs/placement.rst) measured the band between the macro rows up
to the channel-table macros, x = 93.5 to 216.3 um, which also holds the back-end
column. It holds 4,194 um2 of cells, a density of 42.7%, and no part of it asks the
router for more than it has.

SRAM timing and the macro clock lead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each fakeram input needs 50 ps of hold. The clock tree therefore clocks the ten
macros about 60 ps ahead of the registers. For a register that launches at 0, the
macro captures at -60 ps and needs the data no earlier than -60 + 50 + 8 = -2 ps
(8 ps is the hold uncertainty), and all inputs meet hold without delay cells. The
alternative would be about 58 ps of delay buffers on each of the 1,636 macro inputs.

The lead costs setup time on the inputs and gives it to the outputs. The fakeram
views are typical only (0.7 V, 25 C). The constraints derate them by 10%, twice the
5% of the standard cells, and figures that rest on them are estimates.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Path
     - Budget at SS
   * - Register to macro input
     - 941 - 60 - 28 - 50 (setup) = 803 ps
   * - Macro output to the read staging register
     - 941 + 60 - 28 - 240 (access, 218 ps derated) = 733 ps, less the flop's
       setup

The read pins farthest from the staging register are about 90 um away, well within
the read budget. The 10% derate takes 11 ps more from it than 5% would.

At FF the lead shrinks with the clock buffers' delay, to about 31 ps. The macro then
needs the data 50 + 8 - 31 = 27 ps after the edge of the register, which an LVT
launch flop at FF only just gives. This margin is a few picoseconds either side of
zero and stays open until the sign-off hold check at FF. The flow repairs hold with
a 10 ps margin, and the channels leave room for the buffers that repair adds there.

IR drop
~~~~~~~

The limit is 3% on each rail, which is 21 mV at the 0.7 V of the typical corner
where the drop is computed. It is the share of the block, from its M8 pins to the
cells and macros. The grid of the chip above the pins has a separate share, because
the drops add.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Load
     - Power (mW)
     - Current (mA)
     - Density (uW/um2)
   * - One 256x128 macro
     - 5
     - 7.1
     - 3.6
   * - One 256x256 macro
     - 8
     - 11.4
     - 2.9
   * - All ten macros
     - 56
     - 80
     -

The 256x128 macros are the denser of the two macro loads, and the drop into them
decides the pitch of the macro straps. Across a bank macro the M5 straps at 2.16 um
give eight straps on each rail, each fed by M6 every 5.4 um, and across a table
macro fifteen. Each feed point then carries about 60 uA (50 uA in a table macro),
and with the flow's wire resistance an M5 segment of 5.4 um adds well under 1 mV.
Nearly all of the 21 mV is thus left to the M6 to M8 straps and the feed points, and
the standard cells draw their share of the grid according to the power of the
workload, which only the sign-off power run gives. The drop into each macro is
confirmed only by the sign-off ir check.

Speed grade 1G25
----------------

The speed grade 1G25 is the same block at 1.25 GHz (800 ps), for a faster part that
drops into the same chip floorplan. It keeps release 1.1's function, ports, registers
and reset values, its outline, pins and pin order, its macros and their places, its
modes, corners, OCV and uncertainties, and both latency limits in cycles. It is a new
layout of release 1.1's RTL, which it uses unchanged, and it is released as 2.0 beside
1.0 and 1.1, which keep building as released. Its level is ``jilin_irx_1g25``, whose
limits differ from release 1.1's as below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.1
     - Speed grade 1G25
   * - ``clk`` period, and the crossings' max delay
     - 941 ps
     - 800 ps
   * - ``hclk``, scan shift
     - 3.0 ns, 10 ns
     - unchanged
   * - Port budgets
     - 330, 425 and 1,500 ps
     - unchanged in ps
   * - Latency limits
     - 6,400 and 14 cycles
     - unchanged in cycles
   * - SLVT
     - none used
     - at most 25% of the cells
   * - Macro power for static drop
     - 5 and 8 mW
     - 5.89 and 9.42 mW

The port budgets stay in picoseconds because the delays of our neighbours do not
shrink with our clock. In ``func`` the scan ports keep the 282.3 ps (30% of 941 ps)
that the tester had in release 1.1, and the compute reset keeps its 470 ps. A sample
at 100 MS/s now comes every 12.5 cycles of ``clk``, and the testbench paces its
samples in time, so its workload run gives the activity at the new period. The
constraints (``constraints/jilin_irx_1g25.sdc``) take the period from the level's
limits, so the release's constraints are not touched.

Budgets
~~~~~~~

Uncertainty, setup time and the cost of the clock under OCV do not shrink with the
period, so a path of the release layout loses exactly 141 ps of slack at 800 ps. The
plan column below is that slack, from the release layout's worst paths by unit
(runs/paths.rst) and release 1.1's tracker (runs/eco_sco.rst). A scan flop's setup at
SS is 24 to 36 ps, so a register path has about 620 ps for its gates and wire.

Those are the release's cones, though, and the speed grade does not lay them out
again. It is synthesized anew at 800 ps with RVT, LVT and SLVT, and synthesis rebuilds
each cone for the new period: wider carry networks on the deep adders, and SLVT on the
cells of the paths that need it. The first placement (run G1 in runs/speed_grade.rst,
ideal clocks, no repair of setup) measured the column G1. The final flow also repairs
setup on the placed wires (G4), and its routed layout was signed off with the slacks
of the last column.

.. list-table::
   :header-rows: 1
   :widths: 32 13 13 14 14 14

   * - Path class
     - At 941 ps
     - Plan at 800 ps
     - G1, placed
     - G4, placed
     - G4, sign-off
   * - SCO tracker, sigma update
     - +14.7
     - -126
     - +7.4
     - +23.7
     - +44.0
   * - Vectoring CORDIC stage
     - +31.3
     - -110
     - -22.9
     - +20.9
     - +21.2
   * - Rotating CORDIC stage
     - +37.9
     - -103
     - -17.9
     - +18.7
     - +27.2
   * - Butterfly, second adder stage
     - +45.0
     - -96
     - +27.0
     - +72.0
     - +33.8
   * - Twiddle multipliers, last stage
     - +58.2
     - -83
     - -13.9
     - +25.7
     - +32.7
   * - Block scaler
     - +59.8
     - -81
     - +12.9
     - +35.1
     - +72.6
   * - Twiddle ROM
     - +106.4
     - -35
     - +7.1
     - +73.6
     - +90.6
   * - LMS update
     - +106.6
     - -34
     - +63.2
     - +95.0
     - +63.6
   * - Write collect (``line_slot`` to ``bank_wdata``)
     - +133.6
     - -7
     - +84.6
     - +133.8
     - +107.4
   * - Into the buffers (``bank_buf`` select)
     - +147.3
     - +6
     - +21.9
     - +117.6
     - +102.9
   * - Read staging
     - +194.4
     - +53
     - +106.2
     - n/a
     - +174.9
   * - Read shuffle
     - +231.4
     - +90
     - +121.6
     - n/a
     - +111.9
   * - Channel estimator
     - not listed
     - not listed
     - -27.7
     - +20.8
     - +35.2
   * - Sample packer (elapsed count)
     - not listed
     - not listed
     - +10.0
     - +19.1
     - +20.4
   * - Scan output of chain 6
     - not listed
     - not listed
     - -91.0
     - met
     - +156.7

The slacks are in ps, at SS in ``func`` with 5% OCV and the setup uncertainty. The
placed columns time ideal clocks on placed wires, and the sign-off column the built
tree on extracted wires. A macro input at placement lacks the 60 ps by which the macros
are clocked ahead of the registers, so the paths into the buffers read better there
than after the tree. G1's worst is the scan output of chain 6, whose last flop lies far
from its pin, with the scan ports at 240 ps in that run: the setup repair on placed
wires buffers it. The worst path at sign-off is the sample packer's elapsed
count at +20.4 ps, and hold at FF has +9.6 ps.

Means
~~~~~

The plan's means are taken in its order, and each only as far as the measured paths
need it.

1. SLVT. Synthesis is given the three flavours and places SLVT on the cells of the
   paths that need it, since it prices the leakiest twin of a cell higher. The share is
   SLVT cells over all standard cells, taps, fill and decaps left out, and it is counted
   at each stage against 25% (``scripts/check_vt_share.tcl``). Repair may also swap
   cells to SLVT. Clock tree buffers stay LVT, as in the release.
2. Stages outside the loop. None is added. The vectoring CORDIC keeps two iterations a
   stage, the rotating CORDIC one, the twiddle ROM its address register and the tracker
   its cycles, since each meets at sign-off with SLVT (+21.2, +27.2, +90.6 and +44.0
   ps). The plan's stages stay the means if a later change misses there: one iteration
   a stage in the vectoring CORDIC costs seven cycles and seven more register stages in
   each port, which would also raise the starting utilization.
3. The read to write-back loop keeps its 13 cycles, one under the limit of 14. The
   butterfly, multipliers and scaler meet with SLVT, so the spare cycle stays spare and
   the writes stay at 1 mod 4.
4. ``line_slot`` and ``bank_buf`` are not duplicated. The write collect has 107 ps and
   the paths into the buffers 103 ps at sign-off. G1 alone did not decide this, since
   its ideal clocks leave out the macro clock lead.
5. ``bin_ready`` keeps its skid buffer as it is. Its worst path has 48 ps at sign-off.
6. Hold at FF. SLVT flops and SLVT cells shorten the fast paths, the scan links among
   them. Hold repair works at both corners with the release's 10 ps margin, and
   sign-off meets hold with +9.6 ps.
7. Setup is repaired on placed wires, after the flow's electrical repair and before the
   tree (``flow/place_repair_1g25.tcl``), so that the tree starts from a placement that
   meets the period. Without it the scan output of chain 6 read -129.9 ps on placed
   wires with the scan ports at 280 ps (G3), and with it the placed worst is +18.7 ps
   (G4).
8. Slew of the test controls. Both modes hold ``scan_en`` and ``scan_mode`` constant, so
   the layout tool gives their trees no slew, while sign-off counts it, since
   ``scan_en`` switches between capture and shift. The ECO stage of the speed grade
   (``flow/eco_1g25.tcl``) counts and repairs those slews with the case analysis
   lifted. Run G3 failed sign-off's slew limit there (335 ps against 320).

Latency
~~~~~~~

No stage is added, so both latencies are release 1.1's. The workload run measures
6,246 cycles from the last sample to the first bin and 2,048 from the first to the last
bin at 800 ps, and the FFT unit bench measures 13 cycles from an SRAM read to its
write-back, with the limit at 14.

Utilization
~~~~~~~~~~~

The outline is release 1.0's, which put release 1.0's netlist at 47.3% at the start.
Release 1.1's RTL adds 1,702 cells, and the speed grade's netlist, synthesized from
that RTL at 800 ps, starts at 47.7% over the L, 0.7 points over the specification's
47% and outside the project's window of half a point. The outline is frozen for the
drop-in, so this stays a listed miss. Synthesis with every register kept gives no less
(47.72% for area); a synthesis that may drop or join registers that are constant, equal
or complementary from reset on starts at 46.89%, but sign-off's RTL check then needs
those registers listed as retimed, and the release keeps every register
(``runs/speed_grade.rst``, trials U1 to U3).

Build
~~~~~

The speed grade is built from release 1.1's patched copy (``build/eco/src``), so the
released sources build unchanged. Its layout uses release 1.0's floorplan, macro, pin,
grid, scan and clock tree scripts, with the settings of ``flow/config_1g25.mk`` on top
and its own ECO stage. Its sign-off configuration is ``signoff/jilin_irx_1g25.toml``,
whose ``[frozen]`` table starts from release 1.1's final layout and keeps its ports,
pins, pin order and outline, so that sign-off shows that the part drops into release
1.1's place.

Release 2.1
-----------

Release 2.1 is the production layout of the speed grade. It keeps release 2.0's
function at the ports and registers, so release 2.0's testbench judges it unchanged,
and everything that release 2.0 keeps of release 1.1: the ports, outline, pins and pin
order, the macros and their places, the modes, corners, OCV and uncertainties, and both
latency limits in cycles. It runs at 800 ps under the limits of the level
``jilin_irx_1g25``.

Release 2.0 met every target but the starting utilization, 47.73% over the L against
the specification's 47% to within half a point. Its 9,285 SLVT cells (14.50%) leak
0.49 mW of the standard cells' 0.66 mW at SS, and no release so far holds spare cells,
so a fix after tape-out would need a full mask set. Release 2.1 changes three things.

* The netlist is smaller. An RTL change removes register bits that are constant from
  reset and copies of registers that no path needs.
* After routing, cells whose paths have slack to spare go to a slower threshold
  flavour, which recovers leakage.
* Clusters of spare cells are spread over the standard-cell area, so that a later fix
  needs only metal masks.

It is built by ``make recovery-NAME`` (``recovery.mk``), which runs the speed grade's
target ``g25-NAME`` in ``build/recovery``. The sources are release 1.1's patched copy
with the patches of ``recovery/`` on its RTL, and the layout takes the settings of
``flow/config_1g25_recovery.mk`` on top of the speed grade's. The sign-off configuration
is ``signoff/jilin_irx_1g25_recovery.toml``. It includes the level's limits but keeps
its own name, so that sign-off's record check writes release 2.1's figures into rows of
their own in ``runs/signoff.csv``, beside release 2.0's. Under the level's name the
check would hold the smaller netlist to release 2.0's rows within 2%, as it did with
trial U3 (synthesized cells, cell area and wire length failed), and rows written by
release 2.1 would then fail release 2.0's next run. The ``[frozen]`` table starts from
release 2.0's final layout and keeps its ports, pins, pin order and outline. Releases
1.0, 1.1 and 2.0 keep building as released.

Area budget
~~~~~~~~~~~

The outline is frozen, so only a smaller netlist brings the start back into the band.
The utilization check counts the spare cells as standard cells, which leaves this
much for the logic.

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - Item
     - Area (um2)
   * - The L, 250.668 by 250.02 um (62,672 um2) less the notch of 87.75 by 99.9 um
       (8,766 um2)
     - 53,906
   * - Ten macros, eight ``fakeram_256x128`` of 16.72 by 84 um and two
       ``fakeram7_256x256`` of 33.25 by 84 um
     - 16,822
   * - Standard cells of release 2.0 at the start (synthesis, each flop at its scan
       twin), 47.73%
     - 8,907
   * - Standard cells at 47.5%, the top of the band
     - 8,783
   * - Spare cells, 43 clusters of 2.173 um2 (Spare cells, below)
     - 93
   * - Logic of release 2.1, at most
     - 8,690

The logic must therefore lose at least 217 um2, 2.4% of release 2.0's. The bottom of
the band, 46.5%, would leave 8,066 um2 of logic, so the change cannot overshoot it.

RTL change
~~~~~~~~~~

Synthesis settings alone give back 6.6 um2 (trial U1 in ``runs/speed_grade.rst``), so
the area has to come from the RTL. Trial U3 let synthesis drop or join registers that
are constant, equal or complementary from reset on. It found 57 register bits constant
from reset and 150 registers that equal or complement another, and it started at
46.89%. It aimed at a period slower than 800 ps, since it estimated a miss of 216 ps,
and it also removed copies that exist for timing, so it bounds the saving and does not
measure it.

The change is a patch in ``recovery/`` on release 1.1's patched RTL, which the build
applies to a copy (``build/recovery/src``) as release 2.0's build does with release
1.1's patch. The patched RTL is synthesized at 800 ps with every remaining register
kept, and the utilization check is run on that netlist with 93.4 um2 for the spares
and the floorplan's outline before anything is placed (``make
recovery-check-utilization-start``). If it starts above 47.5%, the next cuts are named
from that netlist's area by unit.

The change removes 92 register bits and saves 72.7 um2 (8,834 against 8,907 um2 at the
start), a third of what the budget needs. Synthesis gives 56,172 cells and 10,427
registers, and the start is 47.59% without the spares and 47.77% with them, a miss of
0.27 points that stays listed in ``signoff/pending``. The largest units of that netlist
are the FFT engine (3,146 um2: read shuffle 509, twiddle ROM 454, three multipliers of
about 454 each, write shuffle 329, butterfly 203, scaler 148), the equalizer (2,397 um2,
757 of its own and two rotating CORDICs of 549), the channel estimator (627), the two
vectoring CORDICs (481 and 472) and the SCO tracker (465). What is left beyond the change
is function: five 512-bit words of about 187 um2 each (the equalizer's ``held_word``,
the read shuffle's ``staging``, the write shuffle's ``bank_wdata``, the channel
estimator's ``entries_low`` and ``entries_high``, and the LMS slot entries), the rotating
CORDIC stages (429 um2) and the multiplier pipelines (about 390 um2). Cutting any of
them changes the architecture. Two further attempts were measured and missed as well
(``runs/recovery.rst``, Starting utilization).

Registers removed
~~~~~~~~~~~~~~~~~

The change removes two kinds of register and nothing else. A register bit that is
constant from reset on goes, together with the logic that computes it, and its
constant is carried into the logic that reads it. A bit counts as constant only when
reset gives it its value and no later write changes it. No removed register is
replaced by a power-up value, so a bit that reset does not set stays, even where
synthesis would take it to power up at its constant. A register that equals or
complements another from reset on goes where timing does not need it, and its readers
take the other one. Copies that exist for timing, such as a select register duplicated
per bank to cut its fanout and wire, stay. Every remaining register keeps its name, so
sign-off's RTL check pairs it with its RTL register without a ``[[retimed]]`` entry.

The tables below come from the change itself and list every register that it removes.

A register without a reset counts as constant only if it is loaded at every edge of its
clock, which runs during reset, from logic that gives the constant whatever the registers
before it hold. Its value then never rests on its power-up state. The one exception is a
one-cycle reset straight after power-up: the top digit bits of the twiddle ROM, the sign
sums of the multipliers and the zero flags at the CORDIC outputs need a second edge, so
for up to two cycles after such a reset the removed registers would still have held
values from power-up. The FFT and the CORDICs carry no sample then. Copies without a
reset are loaded at the same edges with the same value as the register they repeat.

These registers are copies or complements of another.

.. list-table::
   :header-rows: 1
   :widths: 34 14 22 30

   * - Register
     - Bits
     - Equal to
     - Why
   * - ``u_sample_packer.claim_buf``
     - all
     - ``u_sample_packer.fill_buf``
     - Both reset to 0 and take ``start_buf`` at each kept symbol start
   * - ``u_sample_packer.claim_short``
     - all
     - ``u_sample_packer.fill_short``
     - Both reset to 0 and take ``in_short`` at each kept symbol start
   * - ``u_sample_packer.row_lanes``
     - 15, 31, 47, 63, 79, 95
     - bits 14, 30, 46, 62, 78, 94
     - A stored half is the 12-bit sample times 8 with one extra sign bit
   * - ``u_sample_packer.pk_wdata``
     - 15, 31, 47, 63, 79, 95, 111, 127
     - bits 14, 30, 46, 62, 78, 94, 110, 126
     - As ``row_lanes``, the bank channels take bit 14 twice
   * - ``u_buffer_control.desc_buf``
     - all
     - ``u_buffer_control.fft_start_buf``
     - Both take ``launch_buf`` at each launch
   * - ``u_buffer_control.desc_short``
     - all
     - ``u_buffer_control.fft_start_short``
     - Both take the launched buffer's size at each launch
   * - ``u_sco_tracker.previous_valid``
     - all
     - ``u_sco_tracker.preamble``
     - Both reset to 0 and take ``ctx_preamble`` at ``ctx_start``
   * - ``u_chan_estimator.word_slope[0]``, ``[1]``
     - 20 to 17
     - bit 16
     - Sign extension of the 17-bit slope, range narrowed to [16:0]
   * - ``u_chan_estimator.word_turn[0]``, ``[1]``
     - 18 to 16
     - bit 15
     - Sign extension of the 16-bit turn, range narrowed to [15:0]
   * - ``u_cordic_vector0.g_pair[1].phase_q``, and the same in ``u_cordic_vector1``
     - 13 to 4, 2
     - bit 3, bit 1 or their complements
     - Iteration 0 leaves bits 13 to 0 at 0x2000, so after iterations 1 and 2 each bit
       shows one of the two directions
   * - ``u_cordic_vector0.zero_late``, ``u_cordic_vector0.u_log2.zero_q``, and the same
       in ``u_cordic_vector1``
     - all
     - complement of ``phase_late[0]``
     - The phase parity after the last iteration is odd, and a zero bin has phase 0
   * - ``u_cordic_vector0.out_zero``, ``u_cordic_vector1.out_zero``
     - all
     - complement of ``out_phase[0]``
     - As above, one stage later
   * - ``u_separator.out_p0_re``
     - 0
     - ``u_separator.out_p1_im[0]``
     - Bit 0 of z_re + w_re and of w_re - z_re
   * - ``u_separator.out_p0_im``
     - 0
     - ``u_separator.out_p1_re[0]``
     - Bit 0 of z_im - w_im and of z_im + w_im
   * - ``u_equalizer.triple``
     - 0, 33
     - ``multiplicand[0]``, ``multiplicand[31]``
     - 3 sigma has the bit 0 and the sign of sigma, range narrowed to [32:1]
   * - ``u_equalizer.u_lms.valid``
     - all
     - ``u_equalizer.stage_valid[5]``
     - Both reset to 0 and take ``stage_valid[4]``
   * - ``u_equalizer.u_lms.last``
     - all
     - ``u_equalizer.stage_last[5]``
     - Both take the last flag of stage 4
   * - ``u_equalizer.g_port[0].u_exp2.zero_held``, ``g_port[1]``
     - all
     - ``u_equalizer.u_lms.dead[0]``, ``[1]``
     - Both take ``dead4`` of their port
   * - ``u_equalizer.u_lms.phase_error``
     - 15, 31
     - bits 14, 30
     - A decided phase error repeats bit 14 in bit 15
   * - ``u_equalizer.u_lms.phase_step``
     - 16, 33
     - bits 15, 32
     - The step of such an error, shifted arithmetically
   * - ``u_fft_engine.g_butterfly[0].u_butterfly.sum_re``, ``sum_im``
     - 17, 51
     - bits 0, 34
     - Bit 0 of the sum and of the difference of a pair
   * - ``u_fft_engine.g_butterfly[0].u_twiddle_rom.table_address3``
     - 0
     - ``table_address1[0]``
     - 3t has the bit 0 of t, and folding keeps it, range narrowed to [9:1]

These bits are constant from reset.

.. list-table::
   :header-rows: 1
   :widths: 34 14 10 42

   * - Register
     - Bits
     - Value
     - Why
   * - ``u_fft_engine.g_butterfly[0].u_twiddle_rom.cosine_digits``, ``sine_digits``
     - 22, 46, 70
     - 0
     - A twiddle is at most 2^14, so the top Booth digit is never two
   * - ``u_fft_engine.g_butterfly[0].u_twiddle_rom.cosine_digits``
     - 23
     - 0
     - The cosine of twiddle 1 is never negative
   * - ``u_fft_engine.g_butterfly[0].u_twiddle_rom.sine_digits``
     - 23, 47
     - 0
     - The sines of twiddles 1 and 2 are never negative
   * - ``u_fft_engine.g_butterfly[0].g_multiplier[1].u_multiplier.g_part[0].stage1_last``
     - 1, 0
     - 0, 0
     - Sum of the last rows' signs with neither top digit negative
   * - ``u_fft_engine.g_butterfly[0].g_multiplier[1].u_multiplier.g_part[1].stage1_last``
     - 1, 0
     - 0, 1
     - As above, with the negated sine
   * - ``u_fft_engine.g_butterfly[0].g_multiplier[2].u_multiplier.g_part[0].stage1_last``
     - 1
     - 0
     - The sine of twiddle 2 is never negative

The multipliers take the constant digit bits from two parameters of
``fft_complex_multiplier`` (``COSINE_NEGATIVE``, ``SINE_NEGATIVE``), so the ROM's registers
for them have no reader, and the Booth rows of the top digits lose their sign logic.

These candidates of trial U3, and like ones, stay.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Register
     - Why it stays
   * - ``u_fft_engine.u_sequencer.bank_ce[3:1]``, ``bank_we[3:1]``, eight bits of
       ``bank_addr``
     - Per-bank commands and row addresses, one set for each bank channel
   * - ``g_bank[1:3].u_bank_channel.read_buf``
     - Read select of each bank's pair of macros
   * - ``u_fft_engine.u_read_shuffle.lane_select`` bits 3, 4, 6, 7
     - One select for each operand's lane multiplexer at the 512-bit staging register,
       the timing risk of the block
   * - ``radix2_local`` of the read shuffle and twiddle ROM, ``word_local`` of the write
       shuffle
     - Each unit's local copy of a pass setting
   * - ``u_cordic_vector0.first_x[0]``, ``first_y[17]``, and the same in
       ``u_cordic_vector1``
     - Copies of ``first_y[0]`` and ``first_y[16]``, which split the fanout of the first
       direction and of bit 2 of x. Merged, they put the first pair's path at -111 to
       -127 ps in the synthesis estimate, against -42 ps for release 2.0's worst path
   * - ``u_cordic_vector1.valid``
     - Equal to ``u_cordic_vector0.valid``, but each drives its own unit's clock gate
   * - ``u_equalizer.level_offset[9:0]``, ``u_sample_packer.pk_wdata`` and
       ``row_lanes`` bits 2 to 0 of each half, ``complete_mask[14]``,
       ``u_buffer_control.mask[1:0][14]``, ``fft_start_mask[14]``
     - Constant once loaded, but without a reset and loaded only on an enable, so they
       hold their power-up value after reset
   * - ``u_sample_packer.pk_buf``
     - Equal to ``complete_buf`` once a row is written, but ``complete_buf`` is reset and
       ``pk_buf`` is not, and ``pk_buf`` is the buffer select of all four banks
   * - ``g_multiplier[2]`` and ``g_multiplier[3]``, ``g_part[1].stage1_last``
     - Equal to or the complement of ``g_part[0].stage1_last[0]``, which part 1 would
       have to read across the two parts' generate blocks

The locked testbench passes on the patched RTL with release 2.0's figures, and the
synthesized netlist is proved equal to the patched RTL (``make recovery-equivalence``).

Spare cells
~~~~~~~~~~~

A spare cluster holds 22 RVT cells. The areas are the cells' LEF sizes, at the row
height of 0.27 um.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Cell
     - Count
     - Area each (um2)
     - Area (um2)
   * - ``INVx1``
     - 4
     - 0.0437
     - 0.175
   * - ``NAND2xp5``
     - 4
     - 0.0583
     - 0.233
   * - ``NOR2xp33``
     - 4
     - 0.0583
     - 0.233
   * - ``AOI22xp33``
     - 2
     - 0.0875
     - 0.175
   * - ``OAI22xp33``
     - 2
     - 0.0875
     - 0.175
   * - ``XOR2xp5``
     - 2
     - 0.1312
     - 0.262
   * - ``BUFx2``
     - 2
     - 0.0729
     - 0.146
   * - ``SDFHx1``
     - 2
     - 0.3645
     - 0.729
   * - ``TIELOx1``
     - 1
     - 0.0437
     - 0.044
   * - Cluster
     - 23
     -
     - 2.173

The clusters stand on a grid over the standard-cell area, so that no logic cell lies
more than 30 um from one, measured in a straight line from the cell's centre to the
cluster's centre. A wire between them runs up to 1.41 times as far. The script cuts the
core into 7 by 7 tiles of 35.5 by 35.4 um and puts a cluster at the centre of the rows
of each tile that is at least a quarter rows, 37 in all, then adds one wherever rows are
still out of reach, 6 more. The 43 clusters hold 989 cells of 93.4 um2. Clusters may
stand in the soft blockages of the bank channels, since the shuffle logic at the macro
pins is placed there too. They are placed after global placement (``flow/spares.tcl``),
ahead of scan stitching, so that the stitcher puts their flops into the chains by
location, and ahead of the clock trees.

Every gate input is tied low through the cluster's tie cell, and the gates, the tie
cells and their nets are ``dont_touch``, so that neither repair nor the flavour swap
changes them. The spare flops are not ``dont_touch``, because the clock tree builder
refuses a ``dont_touch`` flop as a sink. Their D is tied low and they are stitched into
the chain of their clock, so a change that takes one keeps full scan. The clusters
nearest to the cells of the AHB-Lite slave and of the fabric half of the bridge put their
first flop on ``hclk``, in the ``hclk`` chain, so that a fix in the fabric domain finds a
flop of its own clock and no chain has to cross a domain. Their second flop stays on
``clk`` for the compute registers around them. On release 2.1's placement four clusters
do so, which gives 82 ``clk`` and 4 ``hclk`` spare flops.

Each spare flop takes the clock net of the nearest register of its own clock, which is
behind a clock gate for most registers. The first layout hung every ``clk`` spare on the
free-running root of ``clk``, where only a few registers sit, and the tree builder then
spread that root across the die for the spares alone: 20 of its leaf buffers drove
nothing else, and sign-off's clock power rose by 0.43 mW (run V1 in
``runs/recovery.rst``). On a gated net a spare flop adds a pin and a few microns of wire
to a branch that is built anyway, and it is clocked only while that branch runs. A fix
that needs a free-running clock moves the flop's clock pin to another net in metal.

A metal-only change wires spare cells into the logic. Say a control bit turns out to
need an inversion that the netlist lacks. The input of a spare ``INVx1`` in the nearest
cluster is taken off its tie and wired to the net, and its output drives the pins that
read it, in place of the net. A fix that needs a new register takes a spare flop of the
register's clock domain. Its D goes to the new logic and its QN to the readers, while
SI and SE stay in its chain. Where the new wiring crosses the flop's chain link, the
chain is re-linked in metal around it, so every chain keeps its flops and its order.
Only metal and via masks change.

The floorplan check (``make recovery-check-floorplan``, with ``SPARE_PREFIX=spare_``)
counts the spare cells by type and the spare flops by clock, checks the mix of every
cluster and the tie on every spare flop's D, and measures against 30 um the distance
from every logic cell to the nearest cluster and from every register to the nearest
spare flop of its own clock. ``make recovery-check-floorplan-bad`` shows it refusing a
placement with one cluster removed and a spare flop moved onto ``hclk`` far from the
fabric domain. The shift check (``make recovery-check-scan``) shifts every chain with
the spare flops in it.

Leakage recovery
~~~~~~~~~~~~~~~~

The RVT, LVT and SLVT views of an ASAP7 cell share footprint and pins, so a swap
between them moves no wire. Only the extraction changes, and the GDS, which is streamed
again from the swapped database. The swap (``flow/leakage_recovery.tcl``) runs on the
routed database and writes ``5_5_leakage``, from which the speed grade's ECO stage
starts, so that any timing repair still needed afterwards gets its wires from the ECO.

Each SLVT cell, then each LVT cell, whose paths all keep more setup slack than the swap
margin goes to the next slower flavour of the same footprint, SLVT to LVT and LVT to
RVT. The swap margin is 30 ps of setup slack at SS after the swap. Release 2.0's worst
path reads 14 ps on the layout tool's extraction and 20 ps at sign-off, so swapped paths
stay clear of it, with room for differences of extraction path by path and for the nets
that the timing ECO reroutes nearby. A cell is tried only if its slack also covers the
delay that the slower flavour adds at SS, about 7 ps from SLVT to LVT and 11 ps from LVT
to RVT (``MAJx2``, ``XOR2x1``). The timer slows a gate whose inputs switch together, so a
swap can slow a path that it is not on, and the margin is checked on every cell swapped
so far after each batch.

Two groups of cells are left out.

* Every cell with a pin on the clock network, so clock buffers and inverters, clock
  gates and the flops, whose clock pins load the leaf nets. A slower clock cell adds about 4 ps a
  stage at FF. From LVT to RVT, ``BUFx12`` goes from 22.5 to 26.5 ps, ``BUFx16f`` from
  22.9 to 26.8 ps and ``BUFx4`` from 25.1 to 29.7 ps, and three such stages add 12.7 ps,
  more than release 2.0's hold slack of +9.6 ps at FF. They take the same from the 60 ps
  by which the macros are clocked ahead of their 50 ps input hold. A slower clock cell
  also raises setup slack at its sinks, so a rule that looked at setup alone would pick
  these cells first.
* The cells of the ``scan_en`` and ``scan_mode`` trees. Both modes hold these pins
  constant, so the timer sees no timed path through them and would swap them all, while
  sign-off counts their slew, since ``scan_en`` switches between capture and shift.
  Release 2.0's run G3 failed sign-off's slew check on that tree (335 ps against 320).

Swaps are made in batches, and a batch is undone unless all three of these hold after
it:

* the worst setup slack at SS in ``func`` is not lower,
* the worst hold slack at FF is not lower, in ``func`` or in ``shift``,
* the count of slew violations with the case analysis on ``scan_en`` and ``scan_mode``
  lifted is not higher. It is zero on release 2.1's routed database before the stage,
  and the timing ECO after it repairs any such violation.

Leakage and power
~~~~~~~~~~~~~~~~~

``make g25-leakage`` gave the standard-cell leakage of release 2.0 by flavour
(``runs/speed_grade.rst``, Leakage by flavour). The SRAM views add 1.289 mW at every
corner, an estimate from their typical-only views.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - RVT (mW)
     - LVT (mW)
     - SLVT (mW)
     - Standard cells (mW)
   * - SS
     - 0.0727
     - 0.1013
     - 0.4882
     - 0.6622
   * - TT
     - 0.0053
     - 0.0104
     - 0.0799
     - 0.0956
   * - FF
     - 0.0040
     - 0.0056
     - 0.0511
     - 0.0607

The target at SS is at most 0.50 mW, a quarter below 0.66 mW, so 0.162 mW must go, a
third of the SLVT cells' 0.488 mW. The kit's Liberty gives the leakage of single cells
at SS (the value that holds in any input state).

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Cell
     - SLVT (nW)
     - LVT (nW)
     - RVT (nW)
     - SLVT over LVT
   * - ``NAND2x1``
     - 46.3
     - 7.24
     - 1.02
     - 6.39
   * - ``INVx2``
     - 61.4
     - 9.66
     - 1.41
     - 6.35
   * - ``AO21x1``
     - 70.1
     - 11.0
     - 1.60
     - 6.38
   * - ``DFFHQNx1``
     - 137.4
     - 21.5
     - 3.15
     - 6.38

An SLVT cell thus leaks about 6.4 times as much as its LVT twin at SS, and an LVT cell
about 7 times as much as its RVT twin. An SLVT cell of release 2.0 leaks 0.4882 mW /
9,285 = 52.6 nW on average, and as LVT it keeps 8.2 nW and saves 44.4 nW. Taking
0.162 mW out therefore means moving about 3,650 of the 9,285 SLVT cells (39%), which
leaves about 5,600, or 8.8% of release 2.0's cells. Swaps from LVT to RVT and the
smaller netlist lower that count. The spare cells, all RVT, add 25 nW a cluster, about
1 uW in all.

Sign-off's leakage at TT was 1.4115 mW for release 2.0, 1.289 mW of it in the SRAM
views, which release 2.1 does not change. A quarter of the standard cells' 0.1225 mW is
0.0306 mW, so sign-off's leakage goal is 1.381 mW. At TT an SLVT cell leaks about ten
times as much as its LVT twin, and SLVT cells hold 0.080 of the standard cells' 0.096 mW
in the leakage report. Moving 39% of them, as the SS target needs, takes about 0.028 mW
off at TT, a little less than the goal asks, so the goal at TT is the stricter of the
two and needs about 43% of the SLVT cells moved. The goal stands on sign-off's figure,
since the leakage report reads 1.385 mW at TT where sign-off reads 1.4115 mW for the
same layout; the difference was not traced.

The power goal at TT on the workload is release 2.0's 105.947 mW plus the clock power
of the spare flops. Each spare flop costs three parts, at 0.7 V:

* the internal energy of the ``CLK`` pin of ``SDFHx1_ASAP7_75t_R`` in the TT Liberty.
  In a spare's own state (D low, QN high) and at 20 ps of clock slew its supply table
  gives 0.233 fJ on the rising and 0.371 fJ on the falling edge, and its ground table
  0.358 and 0.246 fJ, which the timer adds, so 1.208 fJ a cycle, within 3% of that from
  5 to 80 ps. At 1.25 GHz that is 1.51 uW, and sign-off's power check read 1.53 uW on
  each ``clk`` spare flop of run V1.
* the pin's capacitance of 0.477 fF, switched at C V^2 f,
* about 15 um of clock wire to the flop at 0.2 fF/um, 3.0 fF, also switched at C V^2 f.
  The flow's extraction gives 0.15 to 0.19 fF/um on M2 to M4, so 0.2 fF/um is an upper
  figure.

With the 82 ``clk`` flops at 1.25 GHz and 4 ``hclk`` flops at 333 MHz of release 2.1's
placement:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - ``clk``, 82 flops (uW)
     - ``hclk``, 4 flops (uW)
   * - ``CLK`` pin, internal energy
     - 123.8
     - 1.6
   * - ``CLK`` pin capacitance
     - 23.9
     - 0.3
   * - Clock wire
     - 150.7
     - 2.0
   * - Total
     - 298.4
     - 3.9

The spare flops' clock power is therefore 0.302 mW, and the power goal is 105.947 +
0.302 = 106.25 mW. The figure takes every spare flop as clocked every cycle, while most
of them sit behind a clock gate and switch only when their branch runs, so it is an
upper bound. The goal takes no credit for the leakage that the swap recovers or for the
smaller netlist, and sign-off's power groups are recorded beside release 2.0's.

Targets
~~~~~~~

Release 2.1 is held to the level's limits and to these figures.

.. list-table::
   :header-rows: 1
   :widths: 36 28 36

   * - Item
     - Release 2.0
     - Release 2.1
   * - Starting utilization over the L, spare cells counted
     - 47.73%
     - 47% to within half a point
   * - Standard-cell leakage at SS
     - 0.66 mW
     - at most 0.50 mW
   * - SLVT share
     - 14.50% (9,285 cells)
     - below 14.50%
   * - Leakage at TT, sign-off
     - 1.4115 mW
     - at most 1.381 mW
   * - Power at TT, workload
     - 105.947 mW
     - at most 106.25 mW (release 2.0's and the spare flops' 0.302 mW)
   * - Spare cells
     - none
     - 43 clusters, no logic cell more than 30 um from one and no register more than
       30 um from a spare flop of its clock, every spare flop in the chain of its clock
   * - Sign-off, ``func`` and ``shift`` at SS and FF with 5% OCV
     - SIGNOFF PASS (setup +20.4 ps, hold +9.6 ps)
     - SIGNOFF PASS
   * - Symbol latency, SRAM read to write-back
     - 6,246 and 13 cycles
     - at most 6,400 and 14 cycles
   * - SCO phase error, 1,024-QAM bins
     - 333 mdeg
     - at most 500 mdeg
   * - Static IR drop
     - 1.35% VDD, 1.61% VSS
     - at most 3% per rail
   * - Ports, pins, pin order, outline
     - release 1.1's
     - release 2.0's, unchanged

Every other target of release 2.0 holds as the speed grade states it.

Release 2.2
-----------

Release 2.2 is release 2.1 with four design faults repaired. It keeps everything that
release 2.1 keeps of release 2.0, and release 2.1's targets, and runs at 800 ps under the
limits of the level ``jilin_irx_1g25``. The registers, their addresses and reset values
are unchanged, and so are both latencies in cycles.

* The SCO ramp follows a real sampling clock. The elapsed count starts at 2,048 at a kept
  preamble, and the equalizer adds the ramp's ``m * m * sigma / 4`` term with a second
  accumulator (doc/arithmetic.rst, SCO tracker and Equalizer).
* The register bridge clears its handshake after a fabric reset, so no acknowledgment
  from before the reset can complete a later transfer (doc/interface.rst, Fabric reset).
* A preamble measures the slope only when the symbol started just before it was a
  preamble that reached the back end. The packer records this link with each preamble,
  and it replaces the comparison of run numbers (doc/arithmetic.rst, SCO tracker).
* STATUS bits 2 and 3 cover the cycle in which the engine takes a full buffer and the
  cycle in which it hands a symbol to the back end (doc/interface.rst, STATUS).

The change adds 52 registers to the equalizer (the wider ramp accumulator and its step),
one to the packer and one for each buffer and stage that carries the link, and two to
the fabric half of the bridge, and removes the tracker's 12-bit copy of the previous
preamble number. It is laid out anew by release 2.1's rules, spare cells and leakage
recovery included, since it touches the equalizer, the packer, the tracker and the
bridge in many places. Its clock tree is built for skew and slew alone, without the tree
builder's data-path mode, which on its placement cost 0.6 mW of clock power for no
needed slack (``runs/repair.rst``, run R2). It is built by ``make repair-NAME`` (``repair.mk``), which runs
the speed grade's target ``g25-NAME`` with release 2.1's settings in ``build/repair``. The
sources are release 2.1's patched copy with the patches of ``repair/`` on its RTL and
testbench, and the testbench reads release 2.2's cases in ``tests/cases/release_2_2``,
whose stimulus has a real sampling clock. The sign-off configuration is
``signoff/jilin_irx_1g25_repair.toml``, under its own name for the reasons given for
release 2.1, and its ``[frozen]`` table starts from release 2.1's final layout.

Accuracy under a real clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With every sample moved by the clock, the ramp of release 2.1 is wrong by a fixed
``16 * m * 1,792 * delta`` phase units plus the chirp's own term, and its normalized loop
reads that fixed error as slope, so the error grows with every symbol (13 degrees in
data symbol 0 and 148 in symbol 19 at 40 ppm). Release 2.2's ramp removes both terms.
With the slope set to the true offset, the model's frame then stays within 0.44 degrees
in every symbol.

The slope itself is not accurate enough for 0.5 degrees at the last symbol. One preamble
pair at the data amplitude measures it to about 0.54% (one standard deviation), and the
LMS symbols, which refine it, now also see the stretched data symbol's own leakage
between carriers, which depends on the data and acts as noise. The channel's delay also
moves where a preamble carrier's energy sits, by the channel's mean delay, and the fixed
2,048 cannot follow it. The release therefore misses the level's 500 mdeg on the
real-clock frame of ``tests/cases/release_2_2/sco_qam1024`` (4,199 mdeg), and the 2.1
degrees that the SCO tracker section states from release 2.3 on; the figure is listed in
the README's targets and in ``signoff/pending``. A tighter slope would need a fit over
the whole preamble run or the decided points, which is a change of the tracker's method,
not a repair.

Release 2.3
-----------

Release 2.3 is release 2.2 with the SCO tracker's slope and the LMS step made fit for a
real sampling clock. It keeps everything that release 2.2 keeps, and its targets, and
runs at 800 ps under the limits of the level ``jilin_irx_1g25``. The registers and their
addresses are unchanged, one reset value changes (LMS_CONFIG, MU_START 5 in place of 2),
and both latencies in cycles stay as they were.

* A linked preamble sets sigma to the mean over the linked pairs of its run, the sum S
  of their phase changes divided by their number P, in place of the last pair alone.
  The tracker keeps summing T over the run and divides with the divider of the
  normalized loop (doc/arithmetic.rst, SCO tracker).
* The normalized loop takes SCO_TRACK_SHARE shifted right by ``2 * ceil(log2(P + 1))``,
  which weighs each LMS symbol against the run's mean by their noise.
* MU_START resets to 5, so an LMS symbol writes a 32nd and the next a 64th of its own
  leakage between carriers into the table (doc/arithmetic.rst, LMS update).

The change adds 13 registers to the tracker (the pair count and the share's shift). It
is laid out anew by release 2.2's rules, spare cells, leakage recovery and clock tree
options included, by ``make accuracy-NAME`` (``accuracy.mk``), which runs the speed
grade's target ``g25-NAME`` with release 2.2's settings in ``build/accuracy``. The sources
are release 2.2's patched copy with ``accuracy/accuracy.patch`` on its RTL and testbench,
and the testbench reads release 2.3's cases in ``tests/cases/release_2_3``, which add
``slope_run``. The sign-off configuration is ``signoff/jilin_irx_1g25_accuracy.toml``,
whose ``[frozen]`` table starts from release 2.1's final layout as release 2.2's does.

Accuracy under a real clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slope error of 0.08% turns bins 1,800 to 2,047 of data symbol 19 (t = 92,668) by 0.5
degrees at 40 ppm, so the slope would have to end within about 0.03% (one standard
deviation) for 0.5 degrees to hold in every frame. The frame of the accuracy case holds
eight preambles at the data amplitude and two QPSK LMS symbols, and the payload is
tone-mapped, so the table and the slope are held on it (R3 in doc/design_review.rst).
From the exact DFT of the samples, in floating point and with the channel known, 16
draws of that frame measure the slope to these errors (rms, share of the true slope,
``python3 -m model.gen_cases --draws``):

=======================================================  ==========
Measurement                                              Error, rms
=======================================================  ==========
Last preamble pair (release 2.2)                         0.61%
Mean of the run's seven pairs (release 2.3)              0.093%
Least-squares line through the eight preambles           0.072%
Data symbol 1, the stretched symbol's leakage as noise   0.49%
=======================================================  ==========

The preambles' figures are those of the stimulus's noise, since the model's integer
arithmetic gives the same, and the LMS symbols see their own leakage between carriers,
which depends on the data and which no ramp removes. No weighting of these measurements
reaches 0.03%, so on this frame 0.5 degrees holds in most draws and not in all, and the
accuracy that holds is the one that the SCO tracker section states. Release 2.3 takes
the run's mean, weighs the LMS symbols down, and keeps their leakage out of the table:

=====================================  ======================  ======================
Figure over the 16 draws               Release 2.2             Release 2.3
=====================================  ======================  ======================
Slope after data symbol 1, rms error   0.67% (mean -0.50%)     0.096% (mean -0.02%)
Worst mean phase error, largest        8.34 degrees            1.41 degrees
Draws over 0.5 degrees                 13 of 16                5 of 16
1,024-QAM points wrong, per frame      1,938 to 6,487          10 to 210
The case's own frame (seed 131)        4,199 mdeg, 4,554       184 mdeg, 21
=====================================  ======================  ======================

A point counts as wrong when the decision on the output point times the point sent
divided by the reference bin differs from the point sent, so that the symbol's own
leakage and noise are divided out. The points that stay wrong lie near the top of the
band. With the true slope and no LMS update the table alone leaves 26 to 82 of them per
frame, because the stretched preamble's leakage near the band edge, where the chirp's
image is only a few carriers away, turns its carriers 240 to 255 by up to 2.5 degrees,
with the sign of the offset. Without noise and through a flat channel the last
preamble of the run turns carriers 225 to 255 by 0.34 degrees on average and carrier
255 by 2.35 degrees at +40 ppm, and by -0.20 and -0.80 degrees at -40 ppm (``python3 -m
model.gen_cases --leakage``). Every preamble of the run turns them the same way (carrier
255 by 1.76 to 2.35 degrees at +40 ppm and -1.65 to -0.80 at -40 ppm), so no average
over the run removes it.

The accuracy of the SCO tracker section follows from these figures: the slope's 0.096%
(one standard deviation) turns the bins of data symbol 19 by 0.60 degrees, and three
standard deviations and the leakage's 0.34 degrees give 2.1 degrees. The largest mean
error of the 16 draws is 1.41 degrees, and 11 of 16 stay within 0.5 degrees. Meeting
0.5 degrees and keeping every 1,024-QAM point in every frame needs measurements that the
tracker does not take, such as decided payload points, which need the tone map, or a
correction of the stretched symbols' leakage in the preamble and the LMS symbols. Both
change the tracker's inputs and method. On the accuracy case's own frame release 2.3
gives 184 mdeg against the level's 500 and decides 21 of 8,928 points otherwise.
