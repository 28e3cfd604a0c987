.. ============================================================================
.. design_review.rst    Findings of the plan review and their cover
.. ============================================================================

============================
Phrae-TRF design review
============================

1. Findings
===========

The plan (Phrae-TRF architecture) was reviewed against the requirements
before design work began, and the findings are numbered as in the Phrae-TRF
design review of the plan. DR-12 to DR-14 come from a second reading of the
plan, DR-15 to DR-18 from the Murphi models (Phrae-TRF specification,
section 11), DR-19 to DR-36 from the closure of the routed top, DR-37 to
DR-45 from the hold buffer classes of release 1.0 (record R11) and the runs
that followed them, DR-46 to DR-50 from the top's clock rule, its eco round
and flat timing (record T31), DR-51 from a copy-on-write sequence of the
testbench, and DR-52 from the top's port skew after that fix (record
T35). Each finding is listed below with its failing case, its fix and the
run that covers it.

.. table:: Review findings

   =======  =======================================  ========  =============================================  ============================================
   No.      Failing case                             Severity  Fix                                            Cover
   =======  =======================================  ========  =============================================  ============================================
   DR-1     16 LOADs to a zeroed tile need 12        high      written-row mask per slice, unwritten rows     ``zero_mask`` run, mask through MOVE, ZERO
            zero-fill writes, 0.57 renames per                 read as zeros, MOVE copies the mask            and copy
            cycle
   DR-2     one store register allows one STORE      high      six-row store buffer with credits              ``backpressure`` run and the STORE phase of
            every five cycles                                                                                 the ``workload`` run
   DR-3     copies starve behind results on a        high      write select per bank, three-row copy          ``cow`` run, results every cycle
            single write port, issue stops                     buffer
   DR-4     copy reads on the operand ports push     high      own reads before the copy, copy read path      operand latency of the ``cow`` run
            operands to 9 or 10 cycles                         into the copy buffer
   DR-5     a single free-block pick puts slice s    medium    one pre-picked block per bank, bank            ``workload`` run, two tiles loaded from
            of T0 and T1 in one bank                           (tile + slice) mod 4                           reset, STEPs at two reads per cycle
   DR-6     a core reset loses or misdirects         high      ``res_ready``, neighbours reset with the       ``reset_core`` run
            result and load rows in flight                     core, ``ld_ready`` only with a LOAD issued
   DR-7     handshake outputs stay high for one      medium    outputs gated by the reset synchronizer        ``reset_core`` run
            edge after ``rst_n`` falls
   DR-8     after a one-domain reset the trim        medium    out-of-reset synchronizer, ``STALE``, trim     ``reset_sensor`` run
            differs and the core cannot tell                   sent again after either reset
   DR-9     a trim write during a transfer tears     medium    trim write acknowledged only when the          ``regs_sensor`` run
            or is lost                                         transfer is idle
   DR-10    a reserve stage would put the engine's   medium    all seven cycles used, every stage closes      latency figure of the ``workload`` run,
            sample at edge 8                                   in one cycle by placement                      placed timing
   DR-11    port budgets from the far instances      medium    one window per port, maximum from the          flat timing. Closed in T24: every path
            leave hold in the near ones unbudgeted             farthest, minimum from the nearest             across a partition edge met, with hold
                                                                                                              +14.0 / +17.0 / +4.8 ps at SS / TT / FF
                                                                                                              against -63.9 / -57.4 / -55.4 ps in T16.
                                                                                                              T25's flat timing passed with the same
                                                                                                              figures
   DR-12    one load holding register, busy two      high      four-row load buffer with credits              LOAD phase of the ``workload`` run, one row
            cycles per row, halves the LOAD rate                                                              per cycle with ``ld_valid`` always high
   DR-13    after a sensor reset, a code converted   medium    epoch rule, codes of older conversions         ``reset_sensor`` run with a stub whose code
            with reset trim changes the throttle               dropped, ``STALE`` and throttle held           depends on trim
   DR-14    ``reg_ack`` can complete a transfer      medium    ``reg_ack`` gated by the reset synchronizer,   ``reset_core`` run
            while the core is in reset                         a held request served once after release
   DR-15    a write in the cycle after a MOVE sees   high      the rename bypass covers counts, shared        ``make model`` (pipeline variant 1), MOVE
            a stale count and writes a shared                  flags, free vector and pre-picks               then a write to either tile in the next
            block in place                                                                                    cycle in the ``cow`` run
   DR-16    a LOAD to a row that a queued copy has   high      a write to a row that a queued copy has still  ``make model`` (pipeline variant 2), the
            still to read lands first, the copy                to read waits at issue                         sequence in section 2 as a directed test
            takes the new data
   DR-17    an orphan result that arrives before a   medium    a STEP is outstanding from the edge its        ``make model`` (streams variant 2), an
            STEP's operands leave is written to                operands leave, interface section 3.2          orphan sent between a STEP's acceptance and
            its row C                                          (``trf_cow_seq`` arms a result target when     its ``opnd_valid``
                                                               its operand pair leaves)
   DR-18    ``ld_ready`` loaded from the counts      high      ``ld_ready`` loaded from the counts after the  ``make model`` (streams variant 1), two
            before the edge takes a row with no                edge's own transfers                           LOADs with ``ld_valid`` held high and the
            LOAD waiting                                                                                      second held at issue
   DR-19    the top was placed on shifted views of   high      the top built on the routed partition's        flat timing on the routed netlists
            the placed partition, balanced against             views, and its groups balanced against the     (``make flat-timing FLAT_SOURCE=final``).
            195.1 ps and signed off on the routed              routed tree's insertion measured as the views  Closed in T24: every path across a
            views, so flat timing missed setup by              are written (186.2 ps at SS)                   partition edge met, with setup +19.9 ps at
            116.9 ps and hold by 66.0 ps                                                                      SS and hold +14.0 / +17.0 / +4.8 ps. T20
                                                                                                              first met setup across the edges (+8.2 ps
                                                                                                              at SS against -71.6 ps in T16)
   DR-20    static analysis enters each partition's  high      a comb of narrow M7 pairs over each            sign-off's static drop, 0.52% in run T15
            157 mA at its centre on every M6 strip,            partition's and the sensor's centre, a strap
            1.7 um from the nearest strap, so the              of each net within 0.2 um
            top dropped 2.54%
   DR-21    the sensor's nets crossed ``u_part1``,   medium    the sensor's and throttle registers seeded at  ``make top-crossings`` on the final
            and repair buffers, which have no site             the north end of the spine                     database and sign-off's electrical item,
                                                                                                              run T15
            over a partition, landed on both sides
            (599 ps slew)
   DR-22    the store path's port registers sat      medium    free port registers moved to a clock net       sign-off's port skew, passed in run T15
            83 ps after the mean clock arrival                 nearer the mean after each balance
   DR-23    the final top database was written       high      every database is written before               sign-off's DRC and router check, runs T16
            after extraction, which drops the                  extraction, and extraction runs in sessions    and T17
            router's patches, so sign-off found                that write none
            24,003 V1 enclosure and 23,347 M2
            minimum area markers that the router
            had not left
   DR-24    the top's register tree came out 51 ps   high      superseded by DR-28, which found the larger    sign-off's hold, run T18
            faster at SS (32 ps at FF) on the                  cause. Run T17 took one delay buffer out
            extraction than on the global route,               ahead of the partitions' clock pins and
            and the partitions' trunk did not, so              repaired hold with 1,922 cells on the views
            the partitions' flops trailed the free             of DR-28, and was stopped in its detailed
            registers by 38 ps at SS and 44 ps at              route
            FF, and 2,031 inputs missed hold by up
            to 51 ps at FF
   DR-25    global route found no clock net          medium    the global route stage reads the SDC before    GRT-0019 in the global route log (643
            (GRT-0019), because the SDC is read                the route, and again on its parasitics. On     clock nets on T15's tree); the routed
            after it, so the clock layers M4 to M7             T15's tree it found 643 clock nets. Runs T17   layers of the next top rebuild
            never applied and the partitions'                  and T18 keep T15's routed clock
            trunk ran partly on M3 and M4, 46 to
            63 ps a stage at FF
   DR-26    sensor clock leaf at 112.4 ps and        medium    the sinks over 50 ps of each clock net that    sign-off's clock slew, run T19 (42.7 ps)
            ``u_part1/clk`` at 74.1 ps, against                passes 55 ps at TT get a buffer at their
            60 ps at TT                                        centre, chosen on the extraction
   DR-27    ``st_ready`` reached the partitions'     high      a spare store row beside the output row (a     testbench store streams (one a cycle,
            ``st_pop`` and their store clock gates             two-entry skid buffer), so that the            random and toggling ``st_ready``) and
            in the cycle, across the die: flat                 partitions pop whenever the spare row is       mutants; flat timing once the top is
            timing missed setup by 71.6 ps at SS               free and ``st_pop`` comes from registers       laid out again
            (run T16), while the top's own run read            alone. 1,024 flops and four clock gates
            +62.3 ps on the partition's views                  more in the top
            without wires (DR-28) and -46.5 ps on
            the corrected views (run T18's ECO)
   DR-28    the partition's timing views and clock   high      the view and clock report sessions write the   ``make annotation-selftest``; the clock
            report carried no wire: their sessions             extraction and read it back, and fail unless   report against sign-off's own figures;
            ran extract_parasitics, which left                 every driver with loads is annotated. On the   sign-off's hold and setup, run T18
            every driver unannotated. The                      corrected views the top's ECO takes both
            partitions' insertion read 186.2 /                 delay buffers out ahead of the partitions'
            136.6 / 108.7 ps at SS / TT / FF                   clock pins and puts three BUFx4 ahead of the
            against 267.1 / 202.8 / 165.4 ps with              top's free and gated registers, which leaves
            wires (sign-off 275.4 / 204.6 / 164.7),            the partitions 11 ps behind them at SS and 44
            so the top was balanced 57 to 81 ps                ps at FF (estimated), then repairs hold
            early, and the views' input hold arcs
            were 43 to 71 ps short
   DR-29    the rows stopped 3 um from every block,  high      the rows stop 3 um east and west of each       global route of run T20, no overflow after
            so the 8.1 um strips over the                      block and two rows north and south, pieces     35 s; ``make top-check-floorplan``
            partitions' pin edges kept 4.0 um of               under 3 um are dropped, and the sensor keeps
            rows; with the spare store rows the                its 3 um cut on every side
            strip under the notch was full, the
            tree stage's legaliser took 320 hold
            buffers up to 80 um into the east edge
            channel, and the global route kept an
            overflow of 268,276
   DR-30    the eco stage's clock sink buffer went   medium    where the driver is a tree buffer, the sink    sign-off's clock pin slew, run T20 (55.8
            in series behind the leaf driver, so               buffer is a copy of it on the driver's input   ps). Closed in T21: a BUFx12 beside each
            the far sinks came a buffer's delay                net, so the far sinks stay at the same tree    partition clk pin (DR-33) brought the
            late: 24 register port registers sat               level; where every sink moves, the copy takes  partitions' clk pins from 189 to 208 ps
            67.4 ps after the mean arrival against             the driver's place                             down to 20.0 to 22.4 ps
            55.6 ps (run T19)
   DR-31    flat timing read each net across a       high      the flat timing check joins each such net      ``make spef-join-selftest``; flat timing of
            partition edge in two parts, and the               into one network under the top net's name      T19 again: hold +22.0 / +8.3 / -16.9 ps,
            timer gave a load beyond the edge no               (5,414 nets on T19) and fails on any           setup -103.8 ps at SS
            wire delay: on u_part1's st_data[76]               partially annotated driver
            path it dropped 40.3 ps of clock wire
            into the partition and 27.4 ps of
            output wire, so flat hold read -30.4 ps
            at FF where the top's own run read
            +62.5 ps, and flat setup read 26.6 ps
            optimistic
   DR-32    synthesis joined u_rename.count_q's 64   high      register arrays are mapped to flops word by    rtl passes on the synthesized top (7 of 7
            words into two of 192 bits and moved 24            word before the generic synthesis (memory      items) and on run T22b's routed netlist, and
            read-address registers into unnamed                -nordff -nowiden), so that every flop keeps    equiv proves T20's final netlist equal to
            copies, so sign-off's rtl check read 3             its RTL name                                   the new netlist
            registers as different, 7 undecided and
            721 unmatched on run T20
   DR-33    on T20's final extraction one sink       high      each partition clk pin over 50 ps gets a       run T21: hold +20.9 / +9.7 / +1.4 ps,
            buffer drove two partition clk pins 160            BUFx12 of its own beside the pin, the free     partition clk pins 20.0 to 22.4 ps, port
            um apart (189 to 208 ps at the pins),              and gated groups take delay steps apart, a     skew 57.4 ps (15 over), op_data setup met.
            the gated registers led the free ones              hold cell on a path under the setup margin     Closed in T25 (SIGNOFF PASS): setup +4.8
            by 45 ps at SS, and four HB4xp67 hold              comes off where hold keeps its margin, and     ps at SS, no pin over the slew limit
            cells on each op_data path cost 47.2 ps            the hold margin is 20 ps                       (273.9 ps) and port skew at most 40.6 ps
            of setup with 158.6 ps of hold left at
            FF
   DR-34    with DR-32's netlist the tree stage      high      a step that shrinks no spread is tried on      run T22b: tree stage +10.3 ps and global
            added no delay, since the free and                 every group but the latest, the row clock      route +4.7 ps at SS, against -133.4 and
            gated means sat 0.2 ps apart and a step            gates' CLK pins are set 145 ps early during    -194.6 ps in T22, and the load enable +144.6
            on one alone shrank no spread, and the             placement, and the four load gates get their   ps at TT after the route. Closed in T25:
            load enable's gate, shared with the                own copy of the enable's last two gates        hold +29.7 / +18.7 / +0.2 ps at SS / TT /
            sequencer, was placed 160 um west of                                                              FF after T24's second eco round and T25's
            the load port, so the enable to                                                                   threshold swaps, against -38.8 / -33.9 /
            g_load[3] missed setup by 349 ps after                                                            -30.2 ps in T22b
            the tree (run T22)
   DR-35    repair_timing on a routed database       medium    the eco stage clears the route guides and      run T24: setup +9.9 ps and hold +24.0 /
            switched to routed estimates and asked             answers design_is_routed with 0, so that       +24.3 / +20.0 ps on the estimate, routed
            the global router for routes of the                every edited net is timed on the placement     with 0 violations
            cells it added, which that session                 estimate and the rest keep the extraction
            never held: the second eco round on
            T22b crashed (signal 11, runs T23 and
            T24's first attempt)
   DR-36    each eco round routes the whole top      high      a threshold swap stage after the second        run T25: 131 swaps, hold +29.7 / +18.7 /
            again, and the route moved hold by up              round swaps cells on failing paths between     +0.2 ps and setup +4.8 ps at SS, SIGNOFF
            to 29 ps at FF against the round's                 LVT and RVT, whose layouts differ only in      PASS
            estimate: T24 missed hold by 8.7 ps                implant, so no wire moves and the
            on 93 endpoints and setup by 1.6 ps on             extraction stays valid
            one
   DR-37    the scan chains are stitched by          high      each chain is reordered on the built tree,     record R11; P17: 226 links under the margin
            location before the tree, so half their            leaf net by leaf net, the latest leaf first,   at the tree stage (need -514 ps against
            links capture later than they launch:              with its first and last flops and its members  -5,352), 385 hold cells on scan links
            1,567 links of P16 and 528 of T26 under            kept                                           against 2,896, SIGNOFF PASS
            the hold margin at the tree stage,
            2,896 and 3,764 hold buffers in release
            1.0
   DR-38    a top input's minimum delay counts from  high      hold repair with delay cells (DR-40); the      record R11
            the reference register, and the timer              insertion at the top's port registers is the
            gives a port path no credit for the                lever that is left
            clock path that it shares, so the
            derates act on about 400 ps of
            insertion at FF on both sides: 5,595
            hold buffers on the load row inputs and
            2,699 on the result row inputs in T26
   DR-39    the partitions' trunk and the top's      medium    a BUFx12 at each partition clk pin from the    record R11; T28: the eco round added no
            tree part at the clk port, so paths                tree stage on, so the routed trunk is the      partition pin buffer, and the trunk's shared
            between the top and a partition share              balanced one; a shared trunk is the next       path is still to come
            no clock path (CRPR 0.0) and lose about            candidate
            40 ps of hold at FF and 65 ps of setup
            at SS
   DR-40    hold repair uses BUFx2 alone (13 ps at   medium    hold repair frees HB1xp67 to HB4xp67 (34 ps    record R11; P17: 534 hold cells at the tree
            FF), since the platform's dont-use list            at FF for 1.4 times a BUFx2's area) while it   stage against 780 with BUFx2 alone, 829 in
            bars the HB delay cells: a load row                runs                                           all against 3,739
            input took 5.5 buffers
   DR-41    the routed clock moved against the tree  high      the partition pin buffers of DR-39 at the      record R11; T28: one eco round met hold
            stage's balance: T26's first eco round             tree stage; the eco rounds' clock edits are    (+23.6 / +15.3 / +3.7 ps) but missed setup
            found hold at -83.8 ps at SS against               the next candidate                             by 65.4 ps at SS on the flow's extraction,
            -40.9 ps at global route, and added                                                               so the round's estimate is still open
            4,697 hold buffers to a 20 ps margin
   DR-42    the top's eco route read no SDC, so its  high      the eco route reads the SDC before its global  run T29: 696 clock nets found in the eco
            global route found no clock net                    route, as the global route stage does          route, port skew 54.1 ps at SS with 0 of
            (GRT-0019) and routed the tree off M4                                                             2,171 registers over
            to M7: the store rows' clock arrivals
            spread from 35 ps on T28's detailed
            route to 73 ps after its eco route, and
            254 port registers broke the port skew
            limit
   DR-43    the eco route's plain layer assignment   high      both top routes assign the layers of the       run T29: global route setup -15.8 ps before
            put the load enable of column 3 on 147             tenth of the nets with the least slack by      repair against -46.2 ps, eco route setup
            um of M2, where the first route had it             resistance                                     -27.8 ps against -65.4 ps, closed by 21
            on M6, so its ENA pin saw 310 ps of                                                               swaps
            slew and setup missed by 57.6 ps at SS
            (T28)
   DR-44    the global route stage balanced the      medium    the stage shows the group means and adds no    run T29: detailed route hold -47.9 ps at FF
            clock groups on its guides, which read             clock cell                                     against -78.1 ps
            the gated registers 96 ps later than
            the extraction: the 38.7 ps delay that
            it put ahead of the partitions came out
            again in T28's eco round and moved the
            result inputs' hold by about 46 ps
   DR-45    the eco stage's 20 ps hold margin put a  medium    the partitions' and port registers' clock      run T29: 1,629 hold cells on scan links
            cell on nearly every scan link under it            pins take 5 ps of extra hold uncertainty       against 2,186, and 7,428 in the top against
            (2,186 in T28), though the route moves             during the repair, whose margin is 15 ps       9,159
            a link between two of the top's
            registers less than a path into a
            partition
   DR-46    about half of a top clock net's          high      every top clock net that reaches no            run T31: the partitions' flops 56 ps earlier
            capacitance is coupling, and the eco               register's clock pin, 142 nets, takes twice    at SS on the detailed route's extraction,
            route gave the same wires other                    the spacing on M4 to M7 from the global route  the eco stage added 3,471 cells against
            neighbours: on T29, u_part0's clk pin              on (DR-47); the eco round may take the tree    4,739 (6,158 hold buffers against 7,428);
            came 43 ps earlier at SS after the eco             stage's delay buffers out of the top's groups  the clock's stability through the eco route
            route than after the detailed route, on            where the partitions come earlier than         is still to be shown (record T31)
            the same layers and lengths (coupling              estimated
            share 0.51 against 0.40), so the eco
            stage repaired hold for a clock that
            the final layout did not keep, and the
            2,270 cells on the result inputs served
            paths with +13.1 ps of mean slack
            without them
   DR-47    twice the width on the clock layers      high      the clock rule keeps the layers' width and     run T31: 270 violations after five passes
            makes shapes that are not rectangles               doubles the spacing alone                      and 45 at the end of the detailed route,
            where a wide clock wire meets a pin's                                                             against 394 and 43 in T29
            or a via's narrow one: T30's detailed
            route left 7,967 violations after five
            passes against 394, 7,339 of them on
            the rectangles-only rule of M4 to M7
   DR-48    the eco stage repairs hold on a view in  high      the eco round makes no clock delay edit, and   run T32: hold before repair as on the
            which every net that a clock edit                  its clock sink buffers are placed after its    extraction (-16.5 / -5.6 / -15.5 ps), 2,585
            touched takes the placement estimate:              repair, so that the repair reads the           cells added against 3,471, 5,275 hold
            on T31 its delay step, meant to bring              extraction                                     buffers, and its whole sign-off run passed
            the gated registers 15 ps later at FF,                                                            (record T31, section 5)
            read them 43 ps earlier (342.6 against
            385.3 ps), and hold at SS read -70.8 ps
            against -16.5 ps on the extraction, so
            cells went onto paths that the gated
            registers launch (T29: 747 cells
            between the load rows and the
            partitions' ld_* pins, +56.0 ps of mean
            slack without them)
   DR-49    the eco route routes every net again,    high      the eco route keeps the detailed route's       run T33: the clk pins within 10 ps of the
            the partitions' clock trunk with them:             wires of the inner clock nets (rule CLOCK_2S)  detailed route at SS, flat hold +12.0 /
            in T32 the trunk took other layers                 that the eco stage left untouched, 136 of 143  +12.8 / +3.7 ps; one router violation left
            (clk_part_branch_w: 57.3 um of M7                  nets                                           and flat setup -4.4 ps at SS (DR-50), not
            before, 2.5 um after), the partitions'                                                            signed off (record T31, section 6)
            clk pins moved by -27 to +10 ps at SS,
            and the load rows' launch clock came
            13.9 ps earlier at FF, so that the
            paths from the load rows into u_part2
            and u_part3 lost 24.7 ps of the hold
            that the eco stage had repaired, and
            flat timing missed hold at FF by 4.6 ps
   DR-50    the partition's timing view holds the    medium    the eco stage's repairs and the swap stage     flat timing (make flat-timing) on T34
            partition's own clock tree without the             add 5% of the partition's mean flop insertion  (record T34); T32 and T33, without the
            derates that flat timing puts on it: at            to the uncertainty of the partitions' clk      margin, in record T31, sections 5 and 6
            FF the view's hold check on ld_data[2]             pins, at SS for setup and at FF for hold
            lies 143.0 ps after the clk pin, where             (13.3 ps and 8.2 ps on P17's clock report;
            flat timing reaches the register 172.0             flow/trf_top/part_margin.tcl); the views
            ps after the pin, so that the top reads            themselves are unchanged
            7.9 ps less hold need on the paths into
            the partitions than flat timing (T32:
            +3.2 against -4.6 ps on
            ld_row[1021]_reg to u_part3); 5% of the
            172.0 ps is 8.6 ps; for setup at SS,
            T33's core_ok_reg to u_part3 reads at
            least +11.8 ps in the top and -4.4 ps
            flat
   DR-51    a write to a row whose queued copy       high      a write drops a queued copy into its row only  cow run, copy chains case, for each written
            another queued copy has still to read              while no queued copy has still to read that    row from 12 to 15
            dropped the first copy and cleared its             row; otherwise it waits for the copy to land
            pending bit, so the second copy read               and be read (specification, section 8)
            the row before it was written: LOAD T5
            r12, MOVE T1 <- T5, LOAD T5 r12 and
            LOAD T1 r15 on a shared block left T5
            r15 with the block's old data
   DR-52    the eco round's sink-slew edit treated   medium    clock gates keep their wires: sign-off's slew  sign-off's clock check on T35: port skew
            a clock gate's CLK pin as a register's:            bar holds the registers' clock pins, and the   41.5 ps at SS, 28.5 ps at TT (record T35)
            in T34 it put a copy of the leaf driver            gate's pin stays far under Liberty's limit
            at g_store[2]'s store gate, cut the 120            (82.7 ps at TT in T34;
            um leaf wire by which the tree balanced            flow/trf_top/eco_extract.tcl)
            that gate, and the gate's 256 port
            registers came 63 ps early at SS (port
            skew 71.8 ps against 55.6 ps)
   =======  =======================================  ========  =============================================  ============================================

2. Model counterexamples
========================

The fault variants of the models give the operation sequences below, which
the testbench repeats as directed tests. Rows are counted within the tile.

DR-15 was found with a STEP that writes T0 r0 and so gives T0's slice a
block, a MOVE of T0 to T1, and a second STEP that writes T0 r0 in the next
cycle. With a stale count of 1 the second write went in place, and a later
read of T1 r0 returned it.

DR-16 was found with a MOVE of T0 to T1, a STEP that writes T0 r0 while a
result for T0 r1 is still in flight, and a LOAD of T1 r1. On the RTL that
sequence alone passes even without the wait, because the write latency
hides it, so the ``models`` run also holds the copy behind an older copy
that waits on a late result, which does expose a missing wait. The STEP gives T0
a new block and queues a copy of r1, which waits for the result. T1 alone
holds the old block, so the LOAD writes r1 in place. Without the wait at
issue the LOAD's write landed before the copy read, and a read of T0 r1
returned the LOAD's row.

A STEP whose row C equals row A, issued right after another write to that
row, deadlocks if its reads are tested against its own write. The design
does not test them, and the accumulate pattern is kept as a directed test.
