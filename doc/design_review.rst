Design review
=============

The architecture was reviewed against the requirements before any design work, by
working concrete cases through it. Each row gives the case that failed, its
severity, the fix now in the specification (or why there is none) and the test or
run that shows the fix holds. Testbench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A two-flop release synchronizer held the AHB-Lite slave in reset for two
       more ``hclk`` edges, so a write in the first cycle after ``ahb_hresetn``
       rose was lost with an OKAY response. The packer had the same blind window
       after ``rst_n``, so an ``afe_first`` in cycle 1 or 2 lost a whole symbol
       without a count.
     - high
     - Both resets are released in step with their clocks and used as timed
       synchronous resets. ``ahb_hresetn`` is used directly, and ``rst_n`` is
       registered once at its pin, matched by one register on each sample input.
     - ``+test=reset_fabric`` (a write and a read in the first ``hclk`` cycle
       after release) and ``+test=reset_compute`` (an ``afe_first`` in the first
       ``clk`` cycle after release), both against the model.
   * - R2
     - The clock gates were closed with no symbol, so a synchronous reset at
       power-up never reached the valid bits of the CORDIC and equalizer
       pipeline. About 20 garbage words left with ``bin_valid`` high, and stale
       LMS enables could write up to 6 table words.
     - high
     - Each clock-gate enable is forced on while its domain is in reset.
     - Sign-off ``gatesim`` (from three random starts and from all ones), the
       four-state simulation of all testbench runs, in which no checked output
       is unknown after reset, and ``make check-reset`` on the RTL and the
       synthesized and final netlists, in CI.
   * - R3
     - The LMS sliced each carrier against the one constellation register. On a
       tone-mapped payload with a 1024-QAM carrier and the register at QPSK, one
       update at step 1/2 made the next symbol on that carrier 2.5 times too
       large.
     - high
     - The LMS and the SCO loop update only on symbols whose carriers share the
       constellation in LMS_CONFIG, for a set number of data symbols after each
       preamble or for the whole frame. Tone-mapped payload is equalized with the
       table held.
     - ``+test=tonemap``: the table read over AHB-Lite is unchanged across the
       payload and the bins match the model.
   * - R4
     - Each bank channel had one write-data select for both its macros. The FFT
       writes A_j on cycles 1 mod 4, so about one packer row for B_j in four (37
       a symbol) met such a write, and each steady-state frame had a corrupted
       symbol.
     - medium
     - Each macro has its own write-data and address select.
     - ``+test=workload``, back-to-back 4,096-point symbols at 100 MS/s against the
       model.
   * - R5
     - Dropped symbols did not advance the per-symbol state, so after two drops
       the next kept symbol got the SCO ramp of symbol 3 in place of 5 (about 0.58
       rad at bin 2,047 for 20 ppm) and was tagged as symbol 3.
     - medium
     - The symbol number counts each ``afe_first``, dropped or not, and travels
       with its buffer into the SCO ramp, the LMS step and ``bin_data[63:60]``.
     - ``+test=overflow`` with a 60 ppm offset, against the model.
   * - R6
     - The crossing bound was written as ``set_max_delay 0.941`` in constraints
       whose time unit is 1 ps, which bounds the bridge paths at under 1 ps.
     - medium
     - The bound is 941 ps, and all literals in the constraints are in ps and fF.
     - ``signoff run --early`` in CI, and the sign-off ``sdc`` and ``slack``
       checks.
   * - R7
     - The standard-cell area was taken as 7,000 um2 with plain flops. With
       12,500 scan flops at 0.3645 um2 it is about 8,100 um2, so the first
       outline started at 49.2% and not 47%.
     - medium
     - The outline is sized from the scan-flop area, about 247 by 250 um, and is
       redone from the first synthesis.
     - ``make check-utilization`` (the starting figure over the L) and the
       utilization band of ``make check-floorplan`` on the placed design, in
       CI. The first synthesis gave 8,506 um2 with scan flops, and the outline
       was widened to 250.668 um for 47.0% (runs/placement.rst).
   * - R8
     - The centre between the macro rows was 51 to 58 um tall and had to hold
       about 2,660 um2 of cells and all 512-bit buses, 54 to 71% full after
       growth and 86 to 98% at two butterflies.
     - medium
     - The outline is taller, for a centre of about 80 um, and the twiddle ROM
       sits west of it. Two butterflies come with their own floorplan.
     - The density and congestion of the centre at the first placement
       (runs/placement.rst): 42.7%, and no part of it over the router's
       capacity.
   * - R9
     - In R0 and MY the read pins lie on the lower 37 um of the pin edge, so the
       bank units below the centre started their read buses 84 um from it.
     - low
     - Units 0 and 1 are flipped, A_j R180 and B_j MX, so that their read pins
       face the centre.
     - The macro orientation check of ``make check-floorplan``, in CI.
   * - R10
     - The fakeram views are typical only (0.7 V, 25 C), and sign-off derates them
       by 10%. Constraints with 5% on them fail the ``sdc`` check, and the read
       budget is 11 ps tighter than planned.
     - low
     - The constraints derate the fakeram instances by 10%, and figures that rest
       on them are marked as estimates.
     - The sign-off ``sdc`` check.
   * - R11
     - Choosing ``BUTTERFLIES`` by cell count can pick two (say 56,000 cells
       against 40,000 at one), which costs about 16,000 cells and tightens the
       latency bound to 3,300 cycles for no gain in function.
     - medium
     - None. Both values are within the range of the customer, and the size
       rule stands. Two butterflies come with their own floorplan and the
       3,300-cycle bound.
     - The first synthesis at both values (runs/synthesis.rst): 54,277 cells at
       one and 70,747 at two, so ``BUTTERFLIES`` stays 1.

Second review
-------------

A second review worked three more cases through the plan after the design was
complete. Each held for the plan as written. The table keeps them in the form of
the first one, with the directed test that now shows each on the design.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - The plan builds the SCO ramp from the preamble slope and the symbol count,
       and the guard interval never reaches the port. Without the guard, 40 ppm
       and a 512-sample guard leave 3.6 degrees a symbol at bin 2,000, and QPSK
       fails after 13 symbols. The design already folded a 556-sample guard into
       SCO_GAIN, so that form did not hold here, but it still took every symbol as
       one data period after the last. In a frame whose frame-control symbol and
       first payload symbols have longer guards (1,832, 756, 756, then 556
       samples), the model showed a standing error of 8 to 16 degrees at bins
       1,800 to 2,047, enough to break 1,024-QAM.
     - medium
     - The packer counts elapsed samples over every started symbol, dropped ones
       included, adding the guards from GUARD_START and GUARD_PAYLOAD. Each data
       symbol carries its count t, and the ramp is ``m * t * sigma`` with sigma
       per sample (SCO_GAIN 6180).
     - Model self-test: at most 0.28 degrees on that frame, and 8.65 degrees with
       the guard registers set as if every guard were 556, which the check
       refuses. ``+test=overflow`` plays case ``guards`` (three guard classes and a
       dropped data symbol, 40 ppm) against the model.
   * - R13
     - A data symbol held by ``bin_ready`` fills one buffer and preamble P0 the
       other, so P1 is dropped and P2 is kept. Compared with P0, which lies 1,024
       samples before it, P2 gives twice the true slope, about 14 degrees more a
       data symbol at bin 2,000 for 20 ppm.
     - medium
     - Already in the design. Preamble numbers count every ``afe_first``, dropped
       or not, and only a preamble whose predecessor in processing order has the
       number just below its own measures the slope. P2 then leaves sigma
       alone, and P3 measures against P2.
     - Model self-test: sigma is 0.994 of the true slope with P3, and 0 without
       it, where a rule that compares P2 with P0 gives 2.003. ``+test=overflow``
       plays case ``preamble_gap``, forcing the drops, against the model.
   * - R14
     - An AHB-Lite write waits in the bridge when ``rst_n`` falls for a few
       ``clk`` cycles. The compute half leaves reset, still sees the request and
       writes the cleared register file, while the slave answers ERROR. A reset
       of one to three cycles between two ``hclk`` edges is not seen at all, and
       the transfer ends OKAY.
     - high
     - Already in the design. The compute half raises a reset flag that stays up
       until the fabric half has seen it, takes no request while it is up, and
       the fabric half drops its request with ERROR when it sees the flag.
     - ``+test=reset_fabric+reset_short``: 800 resets of 1 to 8 ``clk`` cycles
       over a register write, swept in start time and clock phase, at five
       ``clk`` periods. A write that ends with ERROR never stays in the register,
       and each reset gets an ERROR. The check refused a compute half that takes
       requests while its flag is up and a flag that follows ``rst``.

Release 1.1 review
------------------

The change to the SCO tracker (the normalized loop and SCO_TRACK_SHARE) was reviewed
before its RTL was written, against the requirements and the specification with the
change in it. The reviewer worked each case through the documents' rules with an
integer model of their own. The first version added C into the tracker's sum, and R15
moved it into the ramp.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - A frame with a single preamble at 40 ppm leaves sigma at 0 for data symbol 0,
       whose LMS writes a quarter of its 16-degree ramp error into the table. The
       loop then set sigma right, but the table kept that share as a slope of 0.33
       phase units per bin, 3.5 degrees on every payload symbol. The same happens
       when preamble 0 of a two-preamble run is dropped, so that sigma comes from
       the previous frame.
     - medium
     - The tracker keeps C, and the equalizer subtracts 3C/4 from the ramp slope of
       every symbol under the normalized loop, so the table's share never reaches
       the bins and T measures the error against the preamble's table.
     - Model self-test: one preamble at 40 ppm leaves symbols 2 to 19 at most 0.19
       degrees, and 46.8 degrees with the ramp term left out. ``+test=overflow``
       plays the release 1.1 case ``preamble_drops``, whose second frame keeps only
       its third preamble, against the model.
   * - R16
     - The register's text allowed any share from 0x4000 up for the accuracy. With
       LMS on two symbols about ``(1 - k)^2`` of the preamble's error is left, and
       at 0x4000 a preamble error of one standard deviation still leaves 1.4
       degrees.
     - medium
     - doc/interface.rst gives 0x9C00 to 0xE400 as the range that holds the
       accuracy, and the reset value 0xC000 lies in it. Every other value stays
       stable.
     - Model self-test at the reset share over seeds 21 to 28 (at most 0.28
       degrees), and the share sweep in runs/sco_tracking.rst.
   * - R17
     - "However large t grows" fails where the 24-bit elapsed count wraps, after
       2^24 samples of one frame. A wrapped t of 8 moves sigma from +40 to -85
       ppm.
     - low
     - The interface states that frames stay under 2^24 samples after their last
       preamble, which every IEEE 1901 frame does, and that both loops give wrong
       bins past it. A symbol with t = 0 leaves sigma alone.
     - Not tested, since no bench frame reaches 2^24 samples.
   * - R18
     - The order of SCO_SLOPE and SYMBOL_COUNT was not stated, and the step now
       runs about 60 cycles after the last bin.
     - low
     - SYMBOL_COUNT changes and STATUS[3] falls only once the tracking step has
       ended, so SCO_SLOPE read after a change of SYMBOL_COUNT is the new sigma.
     - ``+test=mixed``: SCO_SLOPE read as soon as SYMBOL_COUNT counts a symbol is
       the slope that the symbol left. A copy of the RTL that counts before the
       step ends fails it.
   * - R19
     - Software written for release 1.0 that wrote SCO_TRACK_GAIN = 0 to hold sigma
       got the normalized loop.
     - low
     - The normalized loop runs only while SCO_TRACK_GAIN is not 0 as well.
     - Model self-test (SCO_TRACK_GAIN = 0 at the reset share gives release 1.0's
       sigma and bins). ``+test=fullscale`` plays the release 1.1 case
       ``fullscale``, which writes SCO_TRACK_GAIN = 0.
   * - R20
     - Telling the releases apart by an ERROR at 0x038 fails while the compute
       domain is in reset, where both releases answer ERROR.
     - low
     - The interface counts the probe only between two reads of ID that end OKAY.
       VERSION stays as released.
     - ``+test=ahb``: SCO_TRACK_SHARE answers OKAY with 0xC000 after reset, and
       ``+test=reset_compute`` checks the ERROR window of every compute reset.
   * - R21
     - The specification still gave release 1.0's register count and sizes and did
       not say how release 1.1 is built.
     - low
     - doc/specification.rst gives 15 registers, the cells of release 1.1 and the
       ECO on release 1.0's routed database.
     - runs/eco_sco.rst.

Cases that the reviewer worked without a failure: preamble 1 dropped in a run of eight,
preamble 0 dropped in a run of three or more, guards of 0 and 8,191 with HEAD_SYMBOLS 0
and 15, writes of SCO_TRACK_SHARE, SCO_TRACK_GAIN and LMS_CONFIG in mid-frame (a switch
between the loops included), a compute reset in mid-frame, shares of 1, 0xC000 and
0xFFFF, the widths of T, R, C and Q, MU_START and MU_MAX at their ends, dropped data
symbols between LMS symbols, a data symbol while the table is invalid, and the tail
against both latencies and the output rate.

Cases without a failure
-----------------------

Two cases of the first review were worked through without a failure and stayed open until
sign-off showed their margins. Both now meet in the whole sign-off run of run 14
(runs/signoff_run3.rst).

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Case
     - Why it was open
     - Result
   * - Hold into the SRAMs at FF
     - The 60 ps macro clock lead shrinks to about 31 ps at FF, and with LVT
       launch flops the margin is about -2 to +3 ps.
     - The sign-off ``slack`` check meets hold at FF with +9.5 ps over every
       endpoint, the SRAM inputs included.
   * - Static drop into each macro
     - It depends on the M5 strap pitch across the macros, which the power-grid
       script sets (2.16 um).
     - The sign-off ``ir`` check reads 1.17% on VDD and 1.35% on VSS, with 5 mW
       per 256x128 and 8 mW per 256x256 macro.
