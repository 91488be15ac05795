Worst paths of the final layout
===============================

The final layout (netlist and DEF built at commit ``3d2b7b2``) went through a whole sign-off
run, which gave SIGNOFF PASS with setup +31.3 ps at SS in ``func``, hold +9.5 ps at FF and
setup +552.3 ps in ``shift``. Sign-off reports only the five worst paths of each path group,
and at SS in ``func`` those are in the CORDICs, the register bridge and the AHB-Lite inputs.
To see how much room each unit has, we timed the units of the same layout with ``make
path-report`` (``flow/report_paths.tcl``), on the SPEF files that the sign-off run extracted
and with its libraries, derates and constraints, one mode and corner a session::

  make path-report PATHS_DEF=<final DEF> PATHS_PARASITICS=<sign-off out folder>/parasitics

The three sessions took about 6, 4 and 4 minutes on cores 0 to 6. Each writes a summary
(``build/paths/func_SS.txt`` and so on) and the full reports of its paths
(``build/paths/func_SS_paths.txt``).

Agreement with sign-off
-----------------------

=====================================  ==============  ==============
Figure                                 Sign-off        ``path-report``
=====================================  ==============  ==============
Setup, ``func``, SS                    +31.259 ps      +31.3 ps
Hold, ``func``, SS                     +32.096 ps      +32.1 ps
Setup, ``func``, FF                    +285.107 ps     +285.1 ps
Hold, ``func``, FF                     +9.503 ps       +9.5 ps
Setup, ``shift``, SS                   +552.316 ps     +552.3 ps
Hold, ``shift``, SS                    +32.096 ps      +32.1 ps
=====================================  ==============  ==============

The worst setup path in ``func`` is the same path with the same slack to within 0.05 ps.
Sign-off also lists the slack of every endpoint with the start of its worst path
(``timing/func/SS/sta.tsv`` in its out folder). For 17 of our 23 groups at SS and 19 of 23
at FF, the worst path ends on an endpoint that this list gives with the same start and the
same slack, within 0.05 ps. The other groups name a start of their own (marked "from" below),
and the worst path into their endpoint begins elsewhere.

Setup at SS in ``func``
-----------------------

The table gives the worst path of each group from our script, except the first row, which
sign-off's own report (``timing/func/SS/setup.rpt``) also shows. Depth counts the gates
between the launching register or macro and the capturing pin. The split gives clock to
output (Q) or the macro's access time, then the gates and the wire. Wire is the delay from
each driver pin to its load pins, so the load of the wire shows in the gate delays. Skew is
the capture clock latency less the launch one, with launch late (+5%) and capture early
(-5%), and CRPR gives back the derate on the common part of the tree. Names under the FFT are
relative to ``u_fft_engine``.

.. list-table::
   :header-rows: 1
   :widths: 17 7 26 26 6 18

   * - Group
     - Slack (ps)
     - Start
     - End
     - Depth
     - Q or access / gates / wire, skew, CRPR (ps)
   * - Vectoring CORDICs, worst of the block
     - 31.3
     - ``u_cordic_vector1.first_y[2]``
     - ``u_cordic_vector1.g_pair[1].y_q[17]``
     - 26
     - 71.0 / 767.5 / 2.9, -43.9, +35.1
   * - Rotating CORDICs (equalizer)
     - 37.9
     - ``u_equalizer.g_port[1].u_rotate.stage[7][44]``
     - ``u_equalizer.g_port[1].u_rotate.stage[8][34]``
     - 22
     - 94.9 / 736.7 / 2.1, -41.2, +35.3
   * - Read staging
     - 194.4
     - ``g_bank[0].u_bank_channel.read_buf``
     - ``u_read_shuffle.staging[114]``
     - 9
     - 113.5 / 528.7 / 10.7, -46.0, +13.3
   * - Read staging, from the macros
     - 448.1
     - ``g_bank[1]`` macro 1, ``rd_out[3]``
     - ``u_read_shuffle.staging[131]``
     - 3
     - 239.8 / 195.9 / 20.7, +16.5, +7.5
   * - Read shuffle (lane select)
     - 231.4
     - ``u_read_shuffle.bank_select[0]``
     - ``u_read_shuffle.operands[10]``
     - 7
     - 122.9 / 503.0 / 13.9, -45.2, +26.7
   * - Read shuffle, from the staging register
     - 403.4
     - ``u_read_shuffle.staging[43]``
     - ``u_read_shuffle.operands[43]``
     - 6
     - 92.9 / 365.3 / 10.4, -43.9, +26.7
   * - Butterfly
     - 45.0
     - ``g_butterfly[0].u_butterfly.sum_im[51]``
     - ``g_butterfly[0].u_butterfly.result_re[70]``
     - 17
     - 102.9 / 715.3 / 1.1, -44.2, +26.7
   * - Block scaler
     - 59.8
     - ``u_scaler.shift_local[1]``
     - ``u_scaler.headroom[0]``
     - 19
     - 77.1 / 723.5 / 11.7, -41.7, +33.3
   * - Write shuffle (collect)
     - 133.6
     - ``u_sequencer.line_slot[18]``
     - ``u_write_shuffle.bank_wdata[411]``
     - 13
     - 123.0 / 597.8 / 21.5, -42.5, +26.7
   * - Write shuffle, from the scaler results
     - 196.0
     - ``u_scaler.results[122]``
     - ``u_write_shuffle.bank_wdata[378]``
     - 8
     - 110.0 / 550.5 / 9.4, -42.3, +26.7
   * - Twiddle multipliers
     - 58.2
     - ``g_multiplier[2].u_multiplier.g_part[1].stage2_carry[12]``
     - ``g_multiplier[2].u_multiplier.result[41]``
     - 22
     - 101.6 / 701.1 / 4.0, -44.7, +26.7
   * - Twiddle ROM
     - 106.4
     - ``u_twiddle_rom.table_address1[5]``
     - ``u_twiddle_rom.octant_cosine[0]``
     - 11
     - 113.9 / 648.6 / 11.9, -43.8, +33.4
   * - LMS update
     - 106.6
     - ``u_equalizer.u_lms.phase[16]``
     - ``u_equalizer.u_lms.g_slot[4].entry1[31]``
     - 18
     - 104.4 / 604.6 / 16.2, -38.8, +13.3
   * - LMS update, into a channel table (from)
     - 261.8
     - ``u_equalizer.u_lms.pending``
     - ``u_chan_table.u_port1.u_macro/wd_in[18]``
     - 9
     - 99.6 / 398.9 / 29.3, -80.9, +7.5
   * - Into the buffers
     - 147.3
     - ``u_sequencer.bank_buf``
     - ``g_bank[1]`` macro 0, ``addr_in[6]``
     - 12
     - 99.9 / 483.8 / 48.1, -91.3, +7.5
   * - Into the buffers, write data (from)
     - 329.6
     - ``u_write_shuffle.bank_wdata[245]``
     - ``g_bank[1]`` macro 1, ``wd_in[117]``
     - 4
     - 126.7 / 290.0 / 30.7, -93.5, +7.5
   * - Out of the buffers (from)
     - 396.2
     - ``g_bank[1]`` macro 1, ``rd_out[3]``
     - ``u_separator.wreg[1][3]``
     - 4
     - 239.8 / 257.8 / 19.7, +20.6, +7.5
   * - Into the channel tables
     - 183.2
     - ``u_equalizer.u_output.be_advance``
     - ``u_chan_table.u_port1.u_macro/wd_in[18]``
     - 11
     - 63.1 / 501.9 / 42.2, -80.1, +7.5
   * - Out of the channel tables (from)
     - 326.1
     - ``u_chan_table.u_port0.u_macro/rd_out[40]``
     - ``u_chan_table.tab_rdata[8]``
     - 4
     - 239.8 / 316.7 / 26.8, +15.5, +7.5

The block is limited by arithmetic, not by wire. Every path above has at most 48 ps of wire,
and the tightest ones are carry chains: a stage of two CORDIC iterations in the vectoring
CORDIC (full adders and majority gates, 26 gates), the second adder stage of the butterfly
and the last stage of the twiddle multipliers. On register paths the capture clock arrives
39 to 46 ps before the launch clock once the derates apply, and CRPR gives 13 to 35 ps of it
back, so the clock costs these paths 6 to 33 ps (9 ps on the worst one).

The centre has room. Its tightest paths are the butterfly (+45.0 ps), the scaler (+59.8 ps)
and the multipliers (+58.2 ps). The shuffles have +231.4 ps (read) and +133.6 ps (write),
and both of those start at the pattern registers, the operand bank select and the collect
slot, which fan out over the 512-bit buses. The wire on them is 14 and 22 ps. The worst path
into the read staging register starts at a bank's read select (``read_buf``, which picks
macro 0 or 1), not at a macro.

Paths out of a macro start with 239.8 ps of access time (218 ps derated by 10%). The macros
are clocked about 60 ps ahead of the registers (a late launch at 224 ps against 281 to 287 ps),
which helps the reads and costs the writes, as the specification intends. The worst path
into the buffers starts at the buffer select ``bank_buf``, which steers the address and
write-data multiplexers of all eight macros. The slack of each macro was:

=======================  ============  ============
Macro                    In (ps)       Out (ps)
=======================  ============  ============
bank 0, macro 0          161.0         428.6
bank 0, macro 1          202.4         425.8
bank 1, macro 0          147.3         396.7
bank 1, macro 1          214.8         396.2
bank 2, macro 0          169.0         401.1
bank 2, macro 1          205.5         397.7
bank 3, macro 0          190.8         406.4
bank 3, macro 1          178.5         403.6
channel table, port 0    229.3         326.1
channel table, port 1    183.2         377.2
=======================  ============  ============

Pass patterns
-------------

Static timing takes no notice of the select values, so it cannot say which pass drives the
worst shuffle path. The worst paths of both shuffles start at the pattern registers, and the
timer times them for any change of value. Which pass makes the change that sets such a path
off could be shown only by a gate-level simulation of a 4,096-point and a 512-point
transform with delays from this SPEF (SDF), which was not run.

The data routes do show the patterns. The script times every route from one 32-bit bank word
to one operand (read) and from one result to one bank word (write), and takes, for each
pattern, the worst of the routes that it uses. Before the last pass, operand p reads lane
``slot`` of bank ``base + p`` (operands 1 and 2 swapped in the radix-2 pass) and result q goes
to lane ``slot`` of bank ``base + q``, where ``base`` is the group's digit sum. In the last
pass operand p reads lane p of bank ``slot`` and result q goes to lane q of bank ``slot``:

==========================  ========  ========  ========  ========
Pattern (ps)                0         1         2         3
==========================  ========  ========  ========  ========
Read, radix-4, by base      416.3     407.2     415.9     403.4
Read, radix-2, by base      413.3     407.2     403.4     416.3
Read, last pass, by slot    403.4     422.4     514.2     489.7
Write, by base              272.0     223.2     296.2     196.0
Write, last pass, by slot   241.8     273.7     196.0     274.9
==========================  ========  ========  ========  ========

The slowest read route (bank 0, lane 1 to operand 1, +403.4 ps) and the slowest write route
(result 3 to bank 2, lane 3, +196.0 ps) are used in every kind of pass: by the groups of base
3 in the radix-4 passes, base 2 in the radix-2 pass and slot 0 (read) or 2 (write) in the
last pass. No pass pattern is therefore worse than the others as a whole. The spread
between patterns is small on the read side (403.4 to 416.3 ps before the last pass) and
larger on the write side (196.0 to 296.2 ps), where base 3 is the slowest.

Hold at FF and ``shift``
------------------------

The worst hold path at FF in ``func`` is a scan link, also shown by sign-off
(``timing/func/FF/hold.rpt``)::

  Startpoint: u_chan_estimator.current_magnitude[0][1]$_DFFE_PP_
  Endpoint: u_chan_estimator.current_magnitude[0][4]$_DFFE_PP_
                 13.5    0.1  176.0 v u_chan_estimator.current_magnitude[0][4]$_DFFE_PP_/SI
                        8.0  179.4   clock uncertainty
                      -20.6  158.8   clock reconvergence pessimism
                        7.7  166.5   library hold time
                               9.5   slack (MET)

It has no gate between Q and SI (29.3 ps clock to Q, 0.1 ps of wire), and the capture clock
arrives 24.7 ps after the launch clock. The tightest hold paths of the units are scan links
of the same kind (+10.6 to +22.4 ps). Into the SRAMs our script read +19.4 ps (an LMS entry
into ``u_chan_table.u_port1``, one gate) and +45.1 ps (write data into bank 0, macro 1, two
gates), against the 50 ps hold time of the macros. The specification expected this margin to
lie a few picoseconds either side of zero.

In ``shift`` at SS the worst path is the same bridge crossing as in ``func``,
``u_bridge_fabric.req_addr[2]`` to ``u_bridge_compute.reg_addr[2]`` (4 gates, 85.7 / 244.5 /
19.3 ps), at +552.3 ps against its 941 ps bound. Its bound ignores clock latency, so skew plays
no part. Within ``clk`` the worst is ``u_equalizer.held_word[36]`` to ``scan_out[6]`` at
+6,514.0 ps (8 gates), as in sign-off's ``timing/shift/SS/setup.rpt``.

What failed on the way
----------------------

The first session at FF stopped, because the kit holds two RVT FF libraries of simple cells
and a file pattern took both. The script now names every library with its date, as sign-off
does. The first session in ``shift`` read +35.0 ps of hold where sign-off read +32.1 ps. The
registers behind clock gates were unclocked in it, because the kit's clock gates carry a
condition on their open-gate arc, under which the timer passed no rising edge with
``scan_en`` at 1. Sign-off reads the sequential libraries without that condition, and the
script now makes the same copy. The worst figures of ``func`` at SS were the same either
way. A run on a missing SPEF
stops at ``read_spef`` and fails ``make`` (exit 2).

Not checked
-----------

The SRAM views are typical only, so every figure into or out of a macro is an estimate. We
timed SS and FF only, as sign-off judges them, and took setup at SS and hold at FF. Which pass
sets off the select paths of the shuffles is not known (see above). The script reads the
sign-off run's parasitics and extracts none of its own.
