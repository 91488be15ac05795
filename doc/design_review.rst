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

Speed grade 1G25
----------------

The speed grade 1G25 (release 1.1 at 800 ps with SLVT, the last section of the
specification) was reviewed before its RTL was written, against the requirements, the
specification with the change in it, the level's limits, constraints and layout
settings, and the two run records that the section cites. The cases were worked at 800
ps with the release's path figures and the kit's SS and FF libraries.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - At 800 ps every path of the release layout loses 141 ps, and with 24 to 36 ps
       of scan-flop setup about 620 ps is left for gates and wire. The butterfly path
       ``sum_im[51]`` to ``result_re[70]`` (716 ps of gates and wire) then misses by
       96 ps and the tracker's sigma update by 126 ps.
     - none
     - None needed. The figures hold for the release's cones only (recomputed, -96.0
       and -126.3 ps). The section synthesizes anew at 800 ps, and G1 and G2 measure
       the butterfly at +27.0 and +16.5 ps and the sigma update at +7.4 and +17.1 ps.
       Neither run is routed, so about 17 ps is left for routing on both.
     - The sign-off ``slack`` check at SS and FF of run G4 (runs/speed_grade.rst):
       butterfly +33.8 ps, sigma update +44.0 ps, worst +20.4 ps, hold +9.6 ps.
   * - S2
     - The rotating CORDIC (-103 ps), the twiddle ROM (-35), the LMS update (-34) and
       the write collect (-7, inside the 14-cycle loop) miss as well, and the paths
       into the buffers keep about 6 ps through ``bank_buf``. The rotating CORDIC
       already runs one iteration a stage, so only SLVT or an iteration over two
       stages (about 6,271 of 6,400 cycles) can close it.
     - none
     - None needed. SLVT closes the rotating CORDIC at its depth (G1 -17.9, G2 +15.2
       ps). The ROM, the LMS update and the write collect meet at G1 and G2 (+7.1 and
       +40.0, +63.2 and +52.3, +84.6 and +60.3 ps), so the loop keeps 13 cycles. The
       paths into the buffers are answered by G2 alone (+73.0 ps, see S5). Two
       stages an iteration would still fit the latency limit if routing needs them.
     - The sign-off ``slack`` check at SS of run G4 (rotating CORDIC +27.2, ROM +90.6,
       LMS +63.6, write collect +107.4 ps), the FFT unit bench's
       ``fft_read_to_writeback_cycles`` (13) and the workload run's
       ``symbol_latency_cycles`` (6,246).
   * - S3
     - The latency table gives 6,253 cycles as measured at the ports by the workload
       run. The speed grade's RTL does not exist yet, and G1 and G2 ran release 1.1's
       RTL, which lacks the seven CORDIC stages, so no run can have measured it. The
       figure is release 1.1's 6,246 plus seven.
     - medium
     - The row was marked as expected. Since no stage was added in the end (S4), the
       table now gives release 1.1's latencies, which the speed grade's runs measure.
     - The workload run's ``symbol_latency_cycles`` at 800 ps, 6,246, held to 6,400 by
       the goal ``bench_symbol_latency_cycles``.
   * - S4
     - The section calls the speed grade a new layout of release 1.1's RTL, and G1
       and G2 ran that RTL unchanged. Means 2 then splits the vectoring CORDIC into 14
       stages and makes the back-end tail wait on its busy flag, which is an RTL
       change (Build overlays ``speed_grade/rtl/``). Its reason does not hold on the
       table: at G1 the channel estimator (-27.7 ps) is worse than the vectoring
       CORDIC (-22.9 ps), and after the tree the CORDIC meets at +13.6 ps without the
       split. The netlist that will be built has no placed figure.
     - medium
     - The change was dropped. The routed layout of release 1.1's RTL met at sign-off,
       the vectoring CORDIC at +21.2 ps, so the speed grade keeps that RTL unchanged,
       and the section says so. The stage was tried apart (T1): 700 more registers and
       7 more cycles for +13 ps in its own class and none in the block's worst.
     - Runs G4 and T1 in runs/speed_grade.rst, and sign-off's ``bench``,
       ``coverage``, ``mutants`` and ``rtl`` checks on the sources as built.
   * - S5
     - Means 4 keeps ``bank_buf`` single because the paths into the buffers have 22
       ps at G1. G1 times ideal clocks, so its figure leaves out the 60 ps macro
       clock lead, which cost this path 83.8 ps in the release (skew -91.3 ps, CRPR
       +7.5 ps). With the lead, G1's figure comes to about -62 ps.
     - low
     - Means 4 rests on the figures after the tree (+73.0 ps into the buffers, +60.3
       ps for the write collect), notes that a macro input at G1 lacks the lead, and
       names a copy of ``bank_buf`` as the means if the routed layout misses.
     - The sign-off ``slack`` check at SS in ``func`` on the first routed layout,
       ``bank_buf`` to a bank macro's ``addr_in``.
   * - S6
     - The section and the constraints keep the scan ports at "the 280 ps that the
       tester had at 941 ps" in ``func``. The release's constraints gave them 30% of
       the period, 282.3 ps, so ``scan_in`` and ``scan_out`` are 2.3 ps looser than
       in the release.
     - low
     - ``constraints/jilin_irx_1g25.sdc`` sets the ``func`` figure to 282.3 ps, and
       the section says so.
     - The sign-off ``slack`` check at SS in ``func``, ``scan_out[6]`` included.
   * - S7
     - doc/interface.rst, which the testbench is written from, gives ``clk`` as 941
       ps and a 100 MS/s sample as one every 10.625 cycles, and the section changes
       neither. At 800 ps a sample comes every 12.5 cycles (51,200 cycles a data
       symbol), so a workload paced in cycles from the interface runs the speed
       grade about 18% above 100 MS/s, and sign-off's power and drop at 800 ps
       rest on that activity.
     - low
     - The section states that the speed grade's ``clk`` is 800 ps and a sample comes
       every 12.5 cycles, in place of the interface's 941 ps and 10.625 cycles, and
       that its workload run is paced so.
     - The workload run of the speed grade, and sign-off's ``power`` and ``ir``
       checks at 800 ps.
   * - S8
     - ``flow/config_1g25.mk`` keeps RVT first so that the flow's fill cells are RVT.
       The platform appends the fill and decap cells of every further flavour to the
       fill list, so the final layout can hold SLVT fill and decaps, and the section
       does not say whether the 25% counts them.
     - low
     - The section states that the share is SLVT logic cells over all logic cells,
       with tap, fill and decap cells left out, and the comment in the settings no
       longer claims RVT fill.
     - ``scripts/check_vt_share.tcl`` on the final DEF of the speed grade.

Cases worked without a failure: the plan column, which is the release's slack less
141 ps on every class to within 0.5 ps; the 620 ps, which the butterfly path gives as
800 - 28 - 30 (setup) - 103 (clock to output) - 18 (clock) ps; both latency budgets
(6,283 and 6,290 cycles, and about 6,308 with the rotating CORDIC over two stages);
read to write-back at 13 cycles with the writes at 1 mod 4; hold at FF with SLVT,
where an SLVT scan flop (25.4 against 28.8 ps clock to output, 3.4 ps more hold on
SI) takes the release's worst scan link from +9.5 to about +3 ps and an SLVT launch
into a macro falls about 3 ps short of the 27 ps it needs, both within the 10 ps
repair margin and the room in the channels; the SLVT share at 11.8% and 9.3%; the
ports at 800 ps in ``func`` (samples, bins, ``rst_n`` with 330 ps left, AHB-Lite on
``hclk`` unchanged), the crossings at 800 ps in both modes (the bridge path of 389 ps
keeps about +411 ps), ``shift`` at 10 ns, and port registers against 5% of 800 ps
with the tree's 20 ps skew bound; the classes outside the table (into the channel
tables +42 ps, read staging from the macros +307 ps, out of the buffers +255 ps);
the fakeram minimum period of 157 ps; static drop with 5.89 and 9.42 mW (5 and 8 mW
times 1.25/1.0625, rounded up), where the release's 1.35% scaled by 1.18 gives about
1.6% against 3%, a macro feed point carries about 71 uA in place of 60, and SLVT
leakage adds well under a milliwatt; the bridge's rule of a ``clk`` period under two
thirds of ``hclk``; and the drop-in items, since the outline, macro and pin scripts
are release 1.0's, the die-area goal holds the outline, and sign-off's ``[frozen]``
table can keep ports, pins, pin order and outline.

Release 2.1
-----------

Release 2.1 (the last section of the specification) was reviewed once, by a reviewer
who had no part in it, against the requirements, the specification with the change in
it and the change itself: the RTL patch, the spare and flavour-swap scripts, the layout
settings and the sign-off configuration. The reviewer synthesized both RTL versions with
the project's script, ran the spare script on release 2.0's final layout and the locked
testbench on the patched RTL, and timed single cells from the kit's Liberty. Rows P1 to
P5 are the cases that the plan set for the review, and Q1 to Q7 the reviewer's own. The
runs named in the last column are in ``runs/recovery.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A swap rule on setup at SS alone picks clock cells first, since a slower clock
       buffer raises the setup slack of its sinks. Three LVT clock buffers as RVT add
       about 12.5 ps at FF (``BUFx12`` 22.5 to 26.5 ps, ``BUFx16f`` 22.9 to 26.8,
       ``BUFx4`` 25.1 to 29.7) against release 2.0's hold of +9.6 ps, and take the same
       from the macros' 60 ps clock lead. The ``scan_en`` tree is untimed under case
       analysis, and run G3 failed sign-off's slew check there (335 ps against 320).
     - none
     - None needed. The stage leaves out every cell with a pin on the clock network,
       the flops included, every clock gate, and the ``scan_en`` and ``scan_mode``
       trees (791 and 8 cells on run V1), and undoes a batch that lowers hold at FF in
       either mode or raises the lifted-case slew count. The specification said that
       count must stay at zero, while the stage keeps it from rising. It now says so, and
       that the timing ECO repairs any such violation.
     - The stage's before and after lines of runs V1, V3 and V4 (setup at SS, hold at FF
       in ``func`` and ``shift``, lifted-case slews), and sign-off's ``slack`` and
       ``electrical`` checks on run V4.
   * - P2
     - Trial U3 aimed at a slower period and also removed timing copies (3,993 fewer
       cells for 150 fewer registers), so it bounds the saving and does not measure the
       change. The plan runs the utilization check on the patched netlist before layout,
       but the check read the spares from a placed DEF only, so before placement it could
       neither run nor count them.
     - medium
     - ``make recovery-check-utilization-start`` runs the check on the synthesized
       netlist with the floorplan's outline and the spares' planned 93.4 um2. It does
       not hold back the layout, since its miss is listed (Q1).
     - That target on release 2.1's netlist (47.77%), and the placed check
       ``recovery-check-utilization`` (47.77%).
   * - P3
     - Under the name ``jilin_irx_1g25`` the record check would hold release 2.1 to
       release 2.0's rows within 2% (U3 failed it so on synthesized cells, cell area and
       wire length), and rows recorded by 2.1 would then fail 2.0's next run in the same
       ``make signoff``.
     - none
     - None needed. The configuration has no ``name`` key, so sign-off names it after
       its file and keeps its rows and out folder apart. It includes the level's locked
       limits, which the ``lock`` check accepts.
     - Run V4, whose whole sign-off run with ``--record`` wrote 17 rows under
       ``jilin_irx_1g25_recovery`` beside release 2.0's rows, which it left as they
       were.
   * - P4
     - The power goal took the spare flop's ``CLK`` internal energy from the Liberty's
       supply table alone (0.604 fJ a cycle), while the timer also adds its ground table
       (0.604 fJ), and it counted 76 ``clk`` and 4 ``hclk`` flops where the script gives
       others. The goal of 106.17 mW was then about 0.06 mW short of the spares' own
       cost. Run V1 then read 106.36 mW: with every ``clk`` spare on the free-running
       root of ``clk``, the tree builder spread that root over the die for the spares
       alone, and sign-off's clock power rose from 1.53 to 1.96 mW.
     - medium
     - The specification counts both tables (1.51 uW a ``clk`` spare at 1.25 GHz,
       against 1.53 uW read by sign-off on run V1) and the placed counts (82 ``clk``, 4
       ``hclk``), which puts the spares at 0.302 mW and the goal at 106.25 mW. Each spare
       flop now takes the clock net of the nearest register of its clock, mostly a gated
       branch, so that no tree is built for the spares alone.
     - Sign-off's ``power_mw`` (105.99 mW) and power groups of run V4 beside release
       2.0's, and the ``goals`` check.
   * - P5
     - A metal-only fix in the AHB slave or the fabric half of the bridge that needs a
       flop would otherwise move a ``clk`` spare onto ``hclk`` and put an ``hclk`` flop
       into a ``clk`` chain.
     - none
     - None needed. The clusters nearest to the fabric domain's cells hold an ``hclk``
       flop in the ``hclk`` chain. Every fabric register has one within 24.6 um.
     - The floorplan check's spare counts by clock and its reach by clock, and the shift
       check through all eight chains, on runs V3 and V4.
   * - Q1
     - The patched netlist starts at 8,834.0 um2 against release 2.0's 8,907 um2, a saving
       of 72.7 um2 where the budget needs 217 um2. The start is 47.59% without the
       spares and 47.77% with them, against at most 47.5%.
     - high
     - None within the change's rule. The further cuts named from the netlist's area by
       unit are function (five 512-bit words, the CORDIC stages, the multiplier
       pipelines). Two more attempts missed as well: the bits that are constant once
       loaded but hold their power-up value until then removed too (47.66%), and
       synthesis for area (47.67%). The start stays listed in ``signoff/pending`` with
       release 2.1's own figure.
     - ``recovery-check-utilization`` on run V3, and the attempts in
       ``runs/recovery.rst`` (Starting utilization).
   * - Q2
     - The script gives 43 clusters with a tie cell each, 93.4 um2 rather than the
       plan's 85 um2 of 40 clusters, and its hclk clusters gave 10 ``hclk`` spare flops on
       release 2.0's placement rather than 4.
     - low
     - The specification takes its counts and areas from the script's output on release
       2.1's placement: 43 clusters of 2.173 um2, 82 ``clk`` and 4 ``hclk`` flops.
     - The floorplan check's spare summary on run V3.
   * - Q3
     - Clusters turned to ``hclk`` beside the bridge left 135 ``clk`` registers with no
       ``clk`` spare flop within 30 um (at most 37.2 um), while the check passed, since it
       measured the reach of clusters of either clock.
     - low
     - The fabric-side clusters put their first flop on ``hclk`` and keep the second on
       ``clk``, and the floorplan check holds every register within 30 um of a spare
       flop of its own clock. On run V1's placement the new item failed with 174 ``clk``
       registers beyond (36.2 um).
     - The floorplan check on run V3 (at most 23.9 um on ``clk`` and 24.6 um on
       ``hclk``) and its refusal of the bad placement.
   * - Q4
     - The specification derived the 30 um as a wire runs (15 um in x and in y), while
       both scripts measure a straight line. By wire length 1,082 cells of release
       2.0's placement lie over 30 um from a cluster, at most 36.9 um.
     - low
     - The specification states the straight-line distance from a cell's centre to the
       cluster's centre, and that a wire between them runs up to 1.41 times as far.
     - The floorplan check's reach item.
   * - Q5
     - The specification's own estimate of the swap's saving at TT (0.028 mW) was less
       than the 0.0306 mW that the leakage goal of 1.381 mW asks for, yet it called the
       saving larger.
     - low
     - The specification now says that the goal at TT is the stricter of the two and
       needs about 43% of the SLVT cells moved.
     - Sign-off's ``leakage_power_mw`` and the ``goals`` check on run V4.
   * - Q6
     - Release 2.1's own checks run as the speed grade's targets, so its utilization
       miss would have stood under release 2.0's key ``g25-check-utilization`` with
       2.0's figure.
     - low
     - Release 2.1's miss has its own row, ``recovery-check-utilization``, with its own
       figure and cause.
     - ``signoff/pending`` beside the own checks of ``make signoff``.
   * - Q7
     - Synthesis of the patched RTL puts 7,346 cells on SLVT against 6,671 for release
       2.0's (13.1% against 11.8%), where the plan expected the smaller netlist to lower
       the count.
     - low
     - None needed. The flavour swap after routing sets the share, and the plan's
       arithmetic no longer counts on the smaller netlist for it.
     - The stage's flavour counts and ``recovery-check-vt-share`` on runs V3 and V4.

Cases worked without a failure: each removed bit of the RTL patch (the four phases that
the vectoring CORDIC can hold after iterations 1 and 2, the odd phase parity that serves
as the zero flag, the copies in the LMS, the tracker, the separator and the slope and
turn, the multipliers' constant sign terms, and bit 0 of three times the twiddle index
in both radix modes), and the flush of the removed ROM bits after a one-cycle reset; the
locked testbench on the patched RTL (16 of 16, 6,246 cycles, 2,048 cycles, 333 mdeg);
the area table's figures and the cluster area from the LEF; the leakage arithmetic at
SS; the tie cell's load (44 inputs, 20.5 fF at SS); the commands of the swap stage; the
hooks of global placement; and the ECO's start from the swapped database. An
equivalence run of the patched netlist against release 1.1's RTL ended without an
answer, so unchanged function at the ports rests on the testbench and on this review.
