Kahala-RPS design review
========================

The plan of Kahala-RPS was checked against concrete failing cases before any
design work. Each case was worked through the plan step by step, and each one
that held was fixed in the plan and in the specification. Rows R1 to R13 come
from the first pass over the plan, and rows R14 to R17 from a second pass over
the revised plan. Rows R18 to R25 come from a third pass over the floorplan,
clock and scan sections after the partition moved to three macro columns and a
3:2 outline. Rows R26 to R32 come from a fourth pass over the partition
budgets given per port group after release 1.0, the functional-mode false path
into the partitions' scan inputs, and the way the budget split times each
side. Rows R33 to R40 come from a fifth pass over the clock plan of release
1.2, with the top's branches at the taps and the aim at both corners, and over
the way the top's hold repair is held to the partition budgets. Rows R41 to
R44 come from a sixth pass over the 1 GHz speed grade: its constraints, the
partition budgets split at the new period, the clock shares and the levers
chosen from the survey of release 1.2's layouts. Rows R45 to R50 come from a
seventh pass over the spare cells, the clear-on-read change and the stage that
makes it in metal only. Rows R51 to R53 come from tracing the faults that the
base's own checks and the seventh pass reported, and row R54 from the first
sign-off run of the change's top. Rows R55 and R56 come from reading release
1.4 against the interface specification and the requirements. Later changes
to the architecture get the same check.

The bench runs are named by their ``+test`` argument. A row whose run has not
been made says so under status.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Two group writes to one group in consecutive slots both read the old
       word, and the second stores it with only its own half, so the first
       half is lost. A sweep that reads a group just before its flip writes
       back the old mode and epoch after the mode change has gone out.
     - serious
     - A pending-write buffer is searched by every state read and the newest
       word wins. Writes to one group merge and retire in order. The sweep
       writes no state for a group with an in-flight entry.
     - ``+test=review`` (back-to-back group writes read back, sweep visits
       around a flip), pipeline model
     - passes in run B2 (cb7a1e6); pipeline model passes
   * - R2
     - Two destinations acknowledge on consecutive cycles. The second reads
       the record before the first write shows, so neither sees the set
       empty. The group is held for ever and the entry leaks.
     - serious
     - The newest record writes are forwarded by entry into the record read,
       and completion is decided on the forwarded set.
     - ``+test=migration`` (all 32 destinations on consecutive cycles),
       ``+test=review``, pipeline model
     - passes in run B2 (cb7a1e6); pipeline model passes
   * - R3
     - With issue from the queue head only, a head that waits for a busy bank
       blocks entries for idle banks. Four saturated ports with uniform groups
       reach about 3.26 lookups per cycle.
     - serious
     - Any queued entry whose bank is free may issue, never ahead of an older
       entry of its port for the same bank. A reorder buffer per port restores
       request order.
     - ``+test=workload`` (goal on lookups per cycle), order check in every
       run
     - passes in run B2 (cb7a1e6): 3.95 lookups per cycle
   * - R4
     - Between the last acknowledgment and the flip's state write, lookups
       took the new mode from the entry and the old epoch from memory, so one
       epoch named two modes.
     - serious
     - The in-flight entry holds the new epoch and answers with it.
     - ``+test=review`` (lookups of a group in every cycle from its last
       acknowledgment until the flip write retires)
     - passes in run B2 (cb7a1e6)
   * - R5
     - At the shortest window with all four ports on one bank, round robin
       gave ``slot_req`` one slot in five, while the sweep needs two in eight.
       The sweep fell about 205 slots behind in each window.
     - serious
     - ``slot_req`` wins over the ports. The bank asks only when its sweep is
       behind or a state write waits.
     - ``+test=review`` (sweep share at the shortest window with one bank
       saturated), ``+test=single_bank`` (goal on bank lookups per cycle at the
       default window)
     - passes in run B2 (cb7a1e6); run B1 found the sweep starved by group-write streams, fixed in cb7a1e6
   * - R6
     - Reset comes in mid-migration while acknowledgments for the marker still
       wait outside. After reset the same group starts a migration with the
       same marker sequence, and the old acknowledgments complete it before
       any destination has seen the new marker.
     - serious
     - For a quiet period after the memories are cleared, no migration starts
       and every acknowledgment is dropped and counted.
     - ``+test=reset`` (reset in mid-migration, old acknowledgments replayed),
       message model with a reset rule
     - passes in run B2 (cb7a1e6); messages model passes
   * - R7
     - With ``marker_ready`` registered behind its pin, the receiver takes a
       marker at one edge while the output register still offers it at the
       next, so it is sent twice.
     - serious
     - An incoming ready drives the enable of its output register directly.
       Valid/ready stages on the spine use two-entry buffers, so their ready
       is registered.
     - ``+test=migration`` (random ready patterns, every message taken once)
     - passes in run B2 (cb7a1e6)
   * - R8
     - The macros were counted as 1,630 um2 instead of 2,630 um2, which put
       the old outline at 57% utilization instead of 53%.
     - serious
     - The outline was derived again (about 84 x 126 um), with the die at
       about 216 x 611 um and the far clock tap at about 520 um.
     - Floorplan check in CI (utilization, aspect ratio), outline fixed at RTL
       freeze
     - utilization 53.3% passes in run F1 (b430082); at RTL freeze the 1.68 aspect against about 3:2
       stays open (run S4)
   * - R9
     - The kit's macro models OR each write into the old word, so a clear
       leaves unknown bits and a mode change from 1 to 2 stores 3. The
       register files' models have single-port pins against a two-port LEF.
     - serious
     - The project has its own macro models with the LEF's pins, masked writes
       and a stated read-during-write result.
     - Macro model test, gate-level simulation
     - macro model test passes; gate-level simulation of the synthesized and final netlists passes in
       runs S6 and S7
   * - R10
     - A level ``slot_req`` is seen for about four cycles before its bubble
       arrives, so about two bubbles were granted for each one wanted.
     - minor
     - One ``slot_req`` pulse per bubble wanted, and the bank counts the
       bubbles on their way.
     - ``+test=review`` (bubbles counted against the sweep's needs)
     - passes in run B2 (cb7a1e6)
   * - R11
     - The window drops from 2^20 to 2^12 in mid-pass. The next groups are
       judged on up to 2^20 cycles of counts, and hundreds want a migration at
       once.
     - minor
     - After a window-length write, one full pass only clears counters.
     - ``+test=review`` (window change in mid-pass, no migration in the
       following pass)
     - passes in run B2 (cb7a1e6)
   * - R12
     - Register writes went only to the banks and reads came from bank 0, so
       the load monitor never saw a change of the filter shift.
     - minor
     - The decoder at the foot holds the master copy and answers reads. Writes
       also go up the spine to the load monitor.
     - ``+test=config`` (every global register written and read back, load
       index follows a filter change)
     - passes in run B2 (cb7a1e6)
   * - R13
     - The macros' 50 ps hold plus the 10 ps hold uncertainty exceeds a scan
       flop's 30 to 43 ps clock to output at the fast corner, so every flop
       that drives an SRAM input directly misses hold.
     - minor
     - One delay cell per SRAM input is budgeted (about 530 to 840 per bank,
       estimate), and SRAM figures are marked as typical-only estimates.
     - Hold at the fast corner in the partition's sign-off run
     - passes in run S4, +10.0 ps at FF
   * - R14
     - A lookup of a group leaves its bank in the old mode and waits in its
       port's reorder buffer behind older answers for a busy bank. The sweep
       starts the group's migration right behind it, and the marker reaches
       the north edge before the answer reaches its port. The old-mode packet
       then follows its drain marker. A hold answer held up in the same way
       can follow the mode change.
     - serious
     - Markers and mode changes are drained by release counts. A message
       leaves only once every port has released every answer that the bank
       gave before it. No fixed delay can serve, because register broadcasts
       can hold back other ports' answers without bound.
     - ``+test=review`` (old answer held in a reorder buffer by a saturated
       bank), ``+test=random`` (markers and mode changes checked against each
       port's answers under register broadcasts)
     - passes in run B2 (cb7a1e6); messages model passes
   * - R15
     - The flip of a group reads its state word, and a group write to the same
       group reads it one cycle later, before the flip's word has reached the
       pending-write buffer. The group write then restores the old mode and
       epoch, and lookups get the old mode after the mode change has been
       announced. Two group writes one cycle apart lose half a destination set
       in the same way.
     - serious
     - Every state read-modify-write has the same depth, and a read is
       forwarded from every stage between the state read and the
       pending-write buffer, as well as from the buffer.
     - ``+test=review`` (flip and group write one cycle apart, group writes
       one cycle apart), pipeline model
     - passes in run B2 (cb7a1e6); pipeline model passes
   * - R16
     - A group loses its last destination and the sweep moves it to ingress
       with nothing outstanding. No acknowledgment ever comes, the group
       answers hold until reset and the entry is never freed. After 32 such
       groups the bank can start no migration. A mode forced before any
       destination is written does the same.
     - serious
     - A migration whose destination set is empty completes at its start. Its
       marker still goes out first, and the flip and the mode change follow.
     - ``+test=review``, ``+test=migration`` (migration of a group without
       destinations)
     - run B1 found the mode change able to pass its marker; fixed in cb7a1e6, passes in run B2
   * - R17
     - A register broadcast meets a bank's ``slot_req`` pulse in one cycle. If
       the bubble wins, that bank misses the write and judges with the old
       value while reads return the new one. If the broadcast wins and the
       pulse is lost, the bank waits for a bubble that never comes.
     - serious
     - The broadcast wins in all eight arbiters. An arbiter keeps a displaced
       pulse in a count and grants its bubble in the following cycles, so the
       bank's count of bubbles on their way stays right.
     - ``+test=review``: in every bank a group write's empty slot falls due
       inside a stream of register writes, a waiting lookup of the bank must
       issue right behind exactly one displaced empty slot, and the stream's
       last write must act in the bank (a probe group migrates); also the
       randomized stress next to a saturated bank
     - passes in run M5 (84b3160); both faults tried in run B3 fail the
       directed checks on all eight banks, while the stress passed them

   * - R18
     - The top's M5 and M6 straps stop at the partitions' pin edges, and the
       pair pitch of 126.336 um is 2.136 um over a whole number of 5.4 um strap
       pitches, so the straps' ends meet the partitions' M6 pins at a different
       offset in each row, about 12 pins per partition and row.
     - minor
     - None in the layout. The top's own M5 and M6 straps stop 1.35 um short of
       every pin edge, outside the partition's halo, and the M5 pairs stand
       midway between pin edges.
     - run F3 (top routed with no router violation in any row); sign-off run
       S10 (routing, DRC and LVS)
     - holds; the plan states the clearance
   * - R19
     - The plan said that M7 joins each partition only beside its middle line,
       so its current would run 37.8 um each way along its M6 straps, about 3%
       of drop that neither level's analysis sees.
     - serious as read
     - None in the layout, where the M7 straps stand every 2.16 um across each
       whole partition and only their offset is set by the middle line. The
       plan's table now says so.
     - sign-off runs S9 and S10 (static drop at each level); ``scripts/ir_sum.py``
     - plan corrected
   * - R20
     - The plan gave the die as about 0.132 mm2 and 2.4 W/mm2. The new die is
       0.1147 mm2, so about 2.7 W/mm2 and 4.1 W/mm2 over a partition.
     - minor
     - The plan's figures are restated.
     - sign-off run S10 (power and drop on this floorplan)
     - plan corrected
   * - R21
     - The row table gave pair origins to two decimals (419.72 um), off the
       0.192 um grid that the plan claims.
     - minor
     - The origins are 40.704 + k x 126.336 um, as the floorplan script places
       them; the table now gives three decimals.
     - ``make check_floorplan BLOCK=rps_top`` (pairs and channels)
     - plan corrected
   * - R22
     - The bands across the partition add up to 79.5 um against a 75.60 um
       core: the logic band is 27.2 um, not about 31.
     - minor
     - The table is corrected. The band holds 3,080 um2 for 1,968 um2 of cells.
     - ``make check_floorplan BLOCK=rps_bank`` (utilization, channels)
     - plan corrected
   * - R23
     - The width is rounded to ten sites, so the core is 8,573 um2 and the
       partition stands at 53.6%, not 53%.
     - minor
     - Within the floorplan check's 3 points; the plan states the figure.
     - ``make check_floorplan BLOCK=rps_bank`` (53.7% routed)
     - holds
   * - R24
     - The busiest spine cross-section is just above the foot, where all eight
       lookup buses pass (696 signals), 43% of the free tracks rather than under
       40%.
     - minor
     - The plan's count is restated; the buses still fit.
     - run F3 (top routed with no overflow or router violation)
     - plan corrected
   * - R25
     - The trunk measured up to 330.3 ps against its 330 ps budget.
     - minor
     - 5 ps moved from the 70 ps margin to the trunk's budget; the cap is
       unchanged.
     - flat timing run T5 (insertion 486.5 ps against 600 ps)
     - plan corrected
   * - R26
     - The budget split captures an output at the partition's early mean
       arrival for setup and its late mean for hold. The sign-off's timer
       adds the reference pin's late arrival to a ``-max`` output delay and
       its early arrival to a ``-min`` delay, so it reads every output's
       inside looser (``marker_valid`` of the partition alone +140.9 ps
       against +121.6 ps in the split at ``u_bank0``, one extraction). With
       the split's output edges put in the sign-off's sense on the layouts of
       run BT5, every output's inside gains 20.9 ps of setup at SS and
       12.7 ps of hold at FF, the marker outputs miss their outside setup
       share by 1.1 ps at ``u_bank4``, and the marker, mode and scan outputs
       keep +1.3 to +1.5 ps of outside hold. A partition that its sign-off
       passes right at its budget can leave a flat output path 20.9 ps short
       while the split reads the top's share as met.
     - serious
     - Split an output as the sign-off times it: setup at the late mean
       arrival plus the period, less the setup uncertainty and the ``-max``
       delay, and hold at the early mean plus the hold uncertainty, less the
       ``-min`` delay, with no ``clk`` pin spread, because launch and
       reference then leave the pin on one arrival. Derive the output budgets
       again (about 21 ps more ``-max`` and 13 ps less ``-min``) and rebuild
       both levels. Made: the split takes outputs so, and run BT6 derived
       every budget again (integration notes, section Partition budgets).
     - ``make budget_table`` on the rebuilt layouts (run BT8, every side
       within budget)
     - fixed
   * - R27
     - Hold is split at FF only, while one ``-min`` per port serves every
       corner and the sign-off checks hold at SS too. In run BT5's SS session
       the outside misses its hold share on five output groups: the response
       by 28.0 ps (``rsp_data[28]`` of ``u_bank0``), ``slot_req`` by 9.7 ps,
       ``init_done`` by 9.5 ps, the marker outputs by 9.1 ps and the mode
       outputs by 6.1 ps. For the response no single ``-min`` serves both
       corners, because the inside keeps only +16.9 ps at FF, 11.1 ps less
       than the SS miss. The generated table shows every side met.
     - serious
     - ``make budget_table`` reads setup and hold at both corners and fails
       on either. Each ``-min`` is derived at the worse corner, and where none
       serves both (the response), the hold budget is given per corner, which
       the sign-off names to the constraints, or the top pads the near banks'
       response paths at SS. Made: the split reads setup and hold at SS and
       FF, and the outputs whose fast-corner ``-min`` left the top short at SS
       have a slow-corner ``-min`` of their own (-40 to -100 ps), chosen by
       the corner's name that the sign-off gives the constraints.
     - ``make budget_table`` on the rebuilt layouts (run BT8)
     - fixed
   * - R28
     - The shift constraints keep a hold bound of 0 ps on every functional
       port, while the functional mode gives the same register-to-register
       paths -20 to +5 ps. ``scan_en`` does not change those paths, so the
       partition is held to two hold budgets for each, and the split times no
       functional port in shift. Run BT5's FF hold figures, moved to a bound
       of 0 ps, leave the outside of the request inputs 6.9 ps short, the
       release inputs 1.6 ps, the marker outputs 1.0 ps and the mode outputs
       0.8 ps.
     - minor
     - Give the functional ports in the shift constraints the functional
       mode's ``-min`` figures, and add them to the split's shift sessions.
       Made.
     - ``make budget_table`` (run BT8, every group split in both modes)
     - fixed
   * - R29
     - An input's inside is timed in flat timing with the transition that the
       top's wire delivers (10 to 28 ps at FF at ``u_bank0``), while the
       partition's constraints and its own sign-off drive it with a
       ``BUFx4`` (about 6.5 ps). The split's inside hold then reads above the
       partition timed alone, by 4.6 ps at ``req_data[5]`` and up to 28.7 ps
       at ``marker_ready``, the gap growing with the transition. The input
       hold budgets of run BT4 were set on that inside, so they leave more
       of the hold to the partition than equal margins would.
     - minor
     - Take the inside from the partition timed alone with its own
       constraints, and the outside as the flat slack less that. Not made.
       The integration notes state the limit.
     - partition timed alone on the layouts of run BT5 (this pass)
     - open
   * - R30
     - The integration notes said that a negative ``-min`` lets the outside
       "take an output before" the mean early arrival. A ``-min`` of -15 ps
       on an output makes the partition hold it until 15 ps after that
       arrival, because the outside may still capture it then. Read as
       written, a chip team would give the top less hold than the budget
       asks of it.
     - minor
     - The notes now say that the outside may capture an output up to that
       long after the arrival, and that a positive ``-min`` asks the top to
       pad.
     - none needed
     - notes corrected
   * - R31
     - The documents disagreed with the constraints and the tables: the notes
       gave the migration outputs a need of 660 to 720 ps outside, run BT3's
       reading under the old split, beside a BT4 table that gives 641 to
       699 ps. The plan gave the budgets as 580 to 765 ps outside, but the
       scan outputs have 800 ps. The notes said every budget was rounded to
       5 ps, but the shift scan inputs' equal point is 7,517 ps and they have
       7,500 ps. The notes called every partition port registered on both
       sides, but ``marker_ready`` and ``mode_ready`` drive an enable inside
       and the scan ports have no register at the top. The notes took every
       layout figure from run BT3's databases, while the included tables are
       run BT5's.
     - minor
     - Each statement is corrected in the integration notes and the plan.
     - none needed
     - notes and plan corrected
   * - R32
     - The per-group budgets rebuilt both levels (run BT5), yet the README
       said the design is signed off and that the commits after 1f511f3 leave
       MS2's layouts unchanged, the integration notes called MS2's layouts
       the current ones, and the README listed the migration outputs' overrun
       of "their 590 ps" as a known miss, although the partition is now held
       to 705 to 765 ps there. Runs BT4, BT5 and SX1, which the constraints
       and notes cite, are neither in the run table nor recorded, and the
       top's constraints cite the scan exception proof as run T8, which does
       not exist.
     - serious
     - The README and the integration notes now say that MS2 and release 1.0
       signed off the earlier layouts and that the rebuilt ones have had no
       whole sign-off run, and the stale known miss is replaced. Runs BT4 to
       BT10, SX1 and SX2 are in the run table with a record, the top's
       constraints name run SX1, and ``make signoff`` was run on the final
       layouts (run MS3).
     - ``make signoff`` on a clean checkout (run MS3)
     - fixed
   * - R33
     - The trunk's share of 335 ps had no measured figure beside it, and
       release 1.1's trunk took 343.6 ps on the sign-off's extraction. Nothing
       in the plan showed that the share holds, and an overrun would eat the
       insertion margin.
     - serious
     - The trunk is now SLVT, and flat timing judges it against its share at
       SS, beside the other shares of the clock plan.
     - ``make flat_timing`` (runs T12 and T13)
     - trunk 294.1 ps in run T13
   * - R34
     - The skew budget added the two spreads as if each set of registers lay
       evenly about its mean. The top's registers are spread unevenly, mostly
       on their gates and a few under the trees below the widest gates. With
       a spread of 75 ps and the mean 15 ps above the earliest register, the
       whole die reads 102.5 ps. The trunk's spread over the eight ``clk``
       pins was not budgeted either.
     - serious
     - Each branch now aims the middle of its registers' arrivals, halfway
       between the earliest and the latest, at the middle of the partitions'
       flops. The budget works from the extremes. The partitions' spread
       includes the trunk's spread over the pins, and skew is at most half
       the sum of the two spreads plus the distance between the middles.
     - ``make flat_timing`` judges both spreads and the middles at SS and FF
       (runs T12 and T13)
     - skew 63.0 ps at SS and 44.9 ps at FF in run T13; the shares were split
       again from the measured spreads (plan, section Clock)
   * - R35
     - One count of delay buffers can't hold the aim at both corners. The
       stop rule ended when one corner came within half a buffer and left the
       other unbounded. The aim took the partition view's tree without the
       late derate, against late-derated arrivals, about 5% of 195 ps, or
       10 ps of bias at SS.
     - serious
     - The view's tree takes the late derate of the constraints. A buffer
       goes in only while it brings the farther corner closer to its aim. The
       clock stage reports each branch's distance from the aim, and flat
       timing judges the middles at both corners.
     - clock stage report, ``make flat_timing`` (runs R11, R12, T12 and T13)
     - the middles 8.4 ps apart at SS and 12.3 ps at FF in run T13, against
       the 20 ps share
   * - R36
     - The plan said both that a spine stage hangs on the tap nearest to its
       registers and on the tap of the pair that it serves. Pair 3's midway
       stage stands at about 238 um, nearest pair 1's tap. Hung there, its
       crossing into banks 6 and 7 shares the trunk only down to the root
       node.
     - serious
     - The plan now says nearest, as the clock script builds it. The budget
       split credits each crossing with only the part of the trunk that its
       two clock paths share, found from the pin.
     - ``make budget_table`` logs the credit of each group and partition
       (run BT13)
     - fixed
   * - R37
     - The budget split charged the top with the whole derate spread at a
       partition's ``clk`` pin. With the branches at the taps, the launch and
       the capture share about 300 of the trunk's 335 ps, which the top's
       timer takes back as reconvergence pessimism. The full charge pads each
       input by about 26 ps at FF that no timer asks for.
     - minor
     - The split credits the outside with the spread at the last pin that
       the two clock paths share, as the top's timer credits it. The ECO
       reads the partitions' budget views and adds no uncertainty of its own.
     - ``make budget_table`` (run BT13)
     - fixed; credits 12.6 to 17.3 ps at FF in run BT13
   * - R38
     - The output budgets take the reference register's late arrival for a
       ``-max`` delay and its early one for a ``-min`` delay, which flatters
       the inside by the reference's own spread. The budget view holds only
       the inputs' hold to their budgets, and only at FF.
     - serious
     - The sense is the sign-off's, and the split times both sides in it, so
       what flatters the inside is charged to the outside of the same pin.
       The outputs' hold is not held
       by the view: the top repairs it against the partitions' own views, and
       the split checks the top's share on the final layouts at both corners.
     - ``make budget_table`` at SS and FF (runs BT13 and BT14)
     - listed as a limit in the integration notes
   * - R39
     - A budget rounded to 5 ps can move a side that had +1.1 ps of margin
       below zero.
     - minor
     - No budget was moved in this release, because every side met in run
       BT13 with at least 16.9 ps. A later move rounds to 5 ps only where
       both sides keep a margin.
     - ``make budget_table`` (run BT13)
     - no budget moved
   * - R40
     - The plan's ECO table gave the top 5 ps of hold margin and 10 ps of
       setup margin, against 10 ps and 20 ps in the flow's settings.
     - minor
     - The table now gives the flow's figures.
     - none needed
     - plan corrected
   * - R41
     - The top's ECO repairs against the top's own timing, which read the
       ``marker_ready`` paths of release 1.2 at 1 GHz at -7.7 ps where flat
       timing read -23.6 ps. A repair guarded by setup can stop at zero in
       the top's view and leave flat timing 15.9 ps short.
     - serious
     - Traced on release 1.3's 1 GHz layouts (run TR1), where the gap on
       ``marker_ready`` to ``u_marker_merge.u_buffer.count[1]`` is 10.2 ps
       (49.5 ps in the ECO's session, 39.3 ps flat). The port budgets count
       from the register nearest the mean clock arrival. The top alone sees
       only its own 6,850 registers, whose mean is 8.3 ps earlier than the
       mean over both levels, so inputs read 7.8 ps better and outputs 7.8 ps
       worse than flat. The router's own extraction adds 1.9 ps and the
       second corner loaded in the ECO 0.5 ps. The partition's timing view
       adds nothing, so it is not mended. The ECO keeps its setup margin of
       20 ps, and the grade is judged on flat timing.
     - run TR1; ``make flat_timing GRADE=1ghz`` (runs G1A, G1B, MS6)
     - cause traced; the gap is a listed limit
   * - R42
     - Nothing in the survey showed that the hold lever reaches the 28
       ``marker_ready`` endpoints: ``marker_ready`` drives the enable of the
       marker output register directly, so its hold path at FF may share the
       cells of its setup path at SS, where a pad costs setup directly.
     - moderate
     - Report both paths on the first 1 GHz layouts. The hold path ends at
       ``marker_taken`` and shares only the port's HB2 with the setup path.
     - flat timing on G1B's layouts, SS setup and FF hold from the port
     - setup +39.3 ps, hold +19.8 ps (run G1B)
   * - R43
     - The plan gave the partition's own sign-off at 1 GHz as +31.8 ps, a
       figure taken at the survey's budgets. The split moves 18 ps into the
       marker outputs' outside share and 16 ps into the scan outputs', so
       the partition keeps about 13 ps, and the survey's over-budget side
       was not recorded.
     - moderate
     - The plan names the marker and scan outputs as the thinnest crossings
       and the figure's budgets, and the survey record gives the side over
       budget. The split was repeated on the first 1 GHz layouts.
     - ``make budget_table GRADE=1ghz`` (runs G1A and G1B)
     - fixed; scan outputs moved to 825 ps after G1A, every side met in G1B
   * - R44
     - The 1 GHz scan inputs' budget was labelled with the split's run,
       although it is the 937.5 MHz budget times 0.9375 (their setup paths
       are false at the top).
     - minor
     - The line names its rule.
     - none needed
     - constraints corrected
   * - R45
     - The change's testbench and specification were first left unpatched.
       On the changed RTL, ``random +seed=2`` failed with 12 errors such as
       "bank 3 dropped count 0, expected 4 to 4" on two back-to-back reads of
       field 3, and the other runs passed on both RTLs, so nothing tested the
       clear.
     - serious
     - The specification states clear-on-read, and the patch in ``eco/``
       changes the model and adds the run ``dropped_count``: sums over
       successive reads, a drop in every cycle from 12 before to 11 after a
       clearing read, saturation, back-to-back reads on several banks and
       ports, and a group write of field 3.
     - ``dropped_count``; the change's bench in CI; mutants (run M7)
     - passes on the change, fails on the base RTL with 293 errors (M7)
   * - R46
     - The spare flops are scan flops outside the chains, so the floorplan
       check's scan coverage read 2,737 of 2,759 flops in the partition and
       6,849 of 6,910 at the top, and failed in CI and in ``make signoff``.
     - serious
     - The check leaves the spare flops out of the coverage and fails any
       spare flop whose data, scan input or scan enable is off its tie net.
     - ``make check_floorplan`` on both levels (run SP1); seen to fail on a
       placement with one spare scan enable taken off its tie net
     - fixed; MS7 ran the check before the fix and failed it
   * - R47
     - In a change, nothing built the synthesis of the changed RTL before the
       equivalence proof and the sign-off, so the proof had no hints (it
       ends undecided after 11 minutes with the base's) and the sign-off's
       ``files.synth`` was missing on a clean checkout.
     - serious
     - ``make signoff`` synthesizes the changed RTL first, and the proof of a
       change depends on that synthesis.
     - ``make equivalence ECO=1`` at both grades (runs ME1, ME2)
     - fixed; proved 1,055 of 1,055 points at both grades
   * - R48
     - The spares change every layout, so release 1.3 no longer rebuilds
       from the current scripts, and a base with spares had not been timed
       at 1 GHz, where the partition has about 15 ps of setup slack.
     - moderate
     - The base with spares is this release's own build, signed off on its
       own commit at both grades. Release 1.3 still rebuilds from its own
       commit.
     - runs SP1, MS7, MS8 and MS9; run R16
     - both grades' bases signed off with every own check (MS8 on 85cbe2e,
       MS9 on 500abee, whose flow is 85cbe2e's)
   * - R49
     - The edit ignored timing. With the decode placed at the middle of the
       ``read_kind`` registers, 28 to 34 um of wire hung on the
       ``read_operand`` outputs, and a scratch run timed at 1 GHz on the
       937.5 MHz layout took ``read_operand[17]`` to ``u_sweep.busy_updated``
       from +18.0 to -2.1 ps. The stage had no timing gate.
     - moderate
     - Each decode gate stands between the registers that it reads. The
       stage times the base on its own extraction and fails when the change
       takes setup or hold below the ECO margins or the base's figure, and
       it reports the worst slack through every changed net.
     - runs ME1 and ME2
     - worst WNS unchanged at both grades; least slack through a changed net
       +74.4 ps at 1 GHz
   * - R50
     - Taking a spare disconnected all of its inputs, so an edit that uses
       only some of them leaves the rest floating, and the spare check still
       passed.
     - moderate
     - A change frees only the inputs that it wires, and the spare check
       fails any spare input on no net.
     - ``make check_spares_bad``
     - fixed; the loose input is found
   * - R51
     - The spare flops were sinks of each level's tree builder. They have no
       paths, yet they moved its clusters: the partition's own skew rose
       from 61.0 to 73.5 ps at SS and its latest flop from 445.1 to 470.3 ps,
       so flat timing read the partitions' spread at 77.9 ps against the
       plan's 70 ps share (run MS7).
     - moderate
     - The partition builds its tree without the spare flops and then
       connects each one to the leaf net whose buffer stands nearest. At the
       top that put nine of them on one leaf of a 17-register branch, 8 ps
       past the rest, and the top's own spread read 58.7 ps against 50 ps
       (run SP2), so the top gives them branches of their own at the taps,
       delayed to the registers' aim.
     - ``make flat_timing`` at both grades (runs TR2 and SP2)
     - fixed; partitions' spread 35.5 ps and top's own 42.5 ps at 937.5 MHz
       (SP4), 51.8 and 44.8 ps at 1 GHz (SP3)
   * - R52
     - The far banks' scan outputs fell 4.5 ps short of their 830 ps outside
       setup share at 937.5 MHz (run MS7), with the partition's side +40 ps
       or more. The top's own timing met those paths by more than 100 ps.
       The budget split read the top's port delays as the layout tool's
       timer does, with the reference register's early arrival under an
       output's ``-max`` delay, where the sign-off and flat timing take the
       late one. That read every path into a top port about 40 ps short at
       SS, and the spare cells had moved the top's repair of the far banks'
       scan wires from eight SLVT buffers (229 ps) to six LVT ones (259 ps).
     - moderate
     - The split resolves the top's port delays as flat timing does. Before
       that was found, run TR2 moved the scan outputs' share from 830 to
       865 ps by half the difference of the two sides' slacks (-4.7 and
       +63.3 ps), as the integration notes derive the budgets, and it stays.
       On SP3's layout bank 0's ``ack_ready`` fell 12.1 ps short outside on
       its 700 ps path to the spine's acknowledgment count, with +147.3 ps
       inside, and its share moved from 765 to 845 ps by the same rule.
     - ``make budget_table`` at both grades (runs TR2, SP3, SP4)
     - fixed; every side met at both grades (SP4, SP3)
   * - R53
     - ``+test=random +seed=1`` fails in the project's simulator with 437
       errors on the base sources. The reference model takes the
       destination set of a migration as the last value written before the
       marker whose bit count equals the marker's count. A group write
       accepted six cycles before the marker, which can't have reached the
       migration, had the same count, so the model acknowledged the wrong
       set, and the group stayed held to the end of the run. The sign-off's
       bench draws another sequence from the same seed and passes.
     - moderate
     - Not fixed in release 1.4, whose testbench changes the model only
       where the specification changed. The model's window must end at the
       latest write that can reach the migration before its marker.
     - run SD1 (seeds 1 to 3 on the base and the changed sources)
     - open; listed in the README
   * - R54
     - The top's sign-off configuration of the change froze the top's layout
       against its base, but the change leaves the top's DEF byte for byte
       equal to the base's, and the sign-off's frozen check refuses a start
       that is the final layout itself (run S28).
     - minor
     - While the top has no edit, its configurations of the change carry no
       ``[frozen]`` section, and the project's metal-only check compares the
       top's base and change in every ``make signoff``. The load shift
       change of row R55 edits the top, so they carry it again.
     - ``make signoff`` at both grades (runs MS11 and MS12; MS13 and MS14)
     - fixed; both tops read SIGNOFF PASS, with the frozen check in MS13
       and MS14
   * - R55
     - A load held across a reset: link 3 at 255 for 1,500 cycles and then
       at 207, a reset of 8 to 27 cycles, then ``LOAD_THRESHOLD`` 207. The
       stage that carries ``LOAD_SHIFT`` up the spine reset to 0 while the
       register resets to 3, and the filters' shift copies take the stage's
       value during reset. The first step after the reset set each average
       to its sample, so the index settled at 207 where the filter from 0
       gives 206, and groups of fanout 6 went to egress instead of fabric.
     - moderate
     - The control pipeline takes a reset value, and the load shift stage
       resets to 3. The change is made in the top's spare cells. The other
       stages and copies that carry a configuration value reset to their
       register's value or to the filter's 0. The reference model has no
       load filter, so only a directed run that gives it the expected mode
       judges a filter fault.
     - ``+test=load_reset`` (runs LR1, MS13 and MS14)
     - fixed; the run fails on release 1.4's RTL with 16 errors and passes
       on the change at both spine depths (LR1)
   * - R56
     - Flat timing, the budget split and the scan exception proof read the
       top's constraints alone, whose 5% derate then fell on the
       partitions' 56 memories. The partition's constraints give the
       memories 10%, since their typical view serves every corner, so the
       flat figures rested on the weaker derate on the paths after the SRAM
       reads.
     - moderate
     - Each flat session takes the memory derate from the partition's
       constraints of its grade and mode and fails when it finds other than
       three such lines or 56 memories. Flat timing lists the worst slack
       out of and into the memories.
     - ``make flat_timing``, ``make budget_table`` and ``make
       scan_exception`` (runs TD1, MS13 and MS14); partition constraints
       without the memory lines (TD1)
     - fixed; the worst slack out of the memories falls by 10.9 ps at both
       grades, and the flat setup and hold figures do not move (TD1); the
       bad input fails the session

A marker drain count that fell in every cycle instead of on each release
survived run M4, because the old answers in the review run's R14 case waited
only about 4 cycles in the reorder buffer. They now wait about 12 cycles,
and run M5 catches it.

The first pass also checked the following and found them sound: the request
and response layouts, the record width, both macro columns, the pin counts,
the spine's tracks and hops, the clock trunk against its budget, the latency,
the counter bypass, the scan chain count and the power estimate. It did not
check static IR drop, or hold at the fast corner away from the SRAM inputs.
Both are left to the runs.

The third pass worked the pin counts (about 171 partition pins against 596
slots a layer on the 0.192 um grid), the M5 strap alignment in both
orientations and every row (each pair 2.7 um from both pin edges), the trunk's
equal branches (476.95 um to every tap), the skew window for the top's
registers in every row, the estimate correction (7 to 20 ps, 15 ps chosen) and
the channels (11.856 um), and found them sound.

The fourth pass also checked these and found them sound: every port of the
partition's RTL against the lines of its constraints and the entries of its
sign-off configuration in both modes (no port missed or given two budgets,
picoseconds against nanoseconds, every ``-min`` at most and every ``-max`` at
least the configured figure, every named entry tighter than the first), each
budget of the BT4 table recomputed from its slacks, and the generated budget
table against the constraints. The scan exception proof was repeated at SS
and FF on the layouts of run BT5 and passed. The sixteen partition scan
inputs are driven only by the top's ``scan_in[2]`` to ``scan_in[17]`` and
reach only the SI pins of chain heads, the top's own chains start at
``scan_in[0]`` and ``scan_in[1]`` and pass no partition, ``scan_en`` reaches
only SE pins and clock gates' test enables, and the shift constraints carry
no exception. The interface specification states no partition budget, and
the partition's response latency and ready-to-enable paths are unchanged.
The pass ran no whole sign-off and nothing at the typical corner, and BT4's
own session files were not kept, so its table was checked for arithmetic
only.

The fifth pass also checked these and found them sound: the sums of the
clock budget, the trunk's length (419.712 + 57.24 um) and each tap's reach
of 24.3 um to both partitions of a mirrored pair, the diagnosis of release
1.1's skew at FF (about 22 ps at SS plus 200 ps times the difference of the
two scaling ratios), the signs of the budget view's hold requirement (the
reference register's early arrival plus the ``-min`` delay, less the hold
uncertainty that the top adds back), the effect of a later launch at the top
on the partition inputs' hold and on the top's output ports, the SLVT share,
and the partitions' IR drop against their tree. It did not check the typical
corner, the top's own port budgets after the foot's clock moves (they count
from the mean clock arrival at the port registers, so they move with it), or
which mode's ``scan_in`` budget the view takes (both modes give 15 ps).

The sixth pass also checked these and found them sound: the split of every
port group recomputed from the survey's slacks (each side positive at SS and
FF in both modes with the committed budgets), the 1 GHz constraints and
sign-off configurations against the grade's locked limits (periods,
uncertainties, the top's port budgets of 399, 502 and 549 ps, the scan ports
at half the period, the reset bound of one period), every entry of the
partition's 1 GHz configuration against its constraint line, the clock
shares' sums against insertion and skew at both corners, and the partition's
and the top's IR drop scaled by the grade's macro power. It ran no sign-off
and read no layout of the grade.

The seventh pass also checked these and found them sound: the edit's logic
against the RTL patch cycle by cycle (the decode of kind 2 with operand bits
17 and 16 set, the registers' inverted outputs, reset winning over a
clearing read, saturation between reads, a drop in the clearing cycle at
saturation, and a group write of field 3, which becomes an error kind in the
slot), scan shift, which the edit does not touch, the register and net
lookups in the 1 GHz netlist, hold on the new paths (43 ps or more), the
base with spares against its RTL, the metal-only check on a scratch change,
and the top's use of the changed abstract. A lockstep simulation of the
edited netlist against the patched RTL ran 82,642 cycles with 704 clearing
reads, 394 of them with a drop in the same cycle, and no mismatch, while the
base netlist gave 685 mismatches on the same bench. That simulation ran in
the pass's own scratch folder and is not part of the project. The pass also
reported that ``random +seed=1`` failed on the base RTL in the project's
simulator, while the sign-off's bench passes it. Row R53 traces it.
