=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. A second review of the plan added the cases
S1 to S4. Release 1.4's ``core_clk`` trunk, which changed the clock
architecture, was reviewed the same way from the requirements and the clock
section of the floorplan document (rows T1 to T10). Each row gives the failing case, its severity, the fix that the
specification now carries, and the test or run that covers it. The last column
says whether that test or run has been made on the design as it stands.

Tests are runs of the top-level testbench (``+test=NAME``). Runs are the layout
and sign-off runs recorded under ``runs/``. A test marked as passing passed on
the RTL of the commit that first made this table say so, in Verilator and in
the four-state simulator.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 15 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - run yet
   * - R1
     - Two ports, or two streams of one port, want one bank's read port in
       the same cycle, and a fixed pipeline sends wrong bytes.
     - high
     - The two banks serve one port each and swap ports every cycle. Each
       stream reads ahead into a buffer sized for the worst bank wait, and
       slots use only bytes already on hand.
     - test ``banks``
     - passes
   * - R2
     - A 128-bit word has no room for K flags, so control symbols would leave
       as data and chunk ends would move.
     - high
     - The buffer holds data bytes only. Control slots travel in a
       per-stream FIFO with their positions and are merged back at the port.
     - tests ``control``, ``flow``
     - passes
   * - R3
     - A level one cycle old lets a read pass the write pointer and return
       stale bytes.
     - medium
     - Reads are issued only for written words, and a slot uses only bytes
       already in the read-ahead buffer.
     - test ``flow`` (drain to empty and refill), RTL assertions
     - passes
   * - R4
     - SRAM pins lie on all four faces, so no turn gives one write face and
       one read face.
     - low
     - Wrapper registers are placed beside the pins they drive, found by
       query. The floorplan check covers address and control pin sides.
     - CI floorplan check
     - passes
   * - R5
     - A core reset clears only one half of the APB handshake, so a transfer
       replays or completes with stale data. ``presetn`` alone can write 0 to
       address 0x000.
     - high
     - Both halves reset with ``presetn``, never with ``core_rst_n``. The core
       half sees ``presetn`` through a synchronizer one stage shorter than its
       request synchronizer. Transfers during a core reset end with
       ``apb_slverr``.
     - test ``resets``
     - passes
   * - R6
     - A lane reset moves the Gray write pointer before the core's reset copy
       arrives, and the core reads stale words. A short core pulse can miss
       the lane side.
     - medium
     - The core sees a lane reset one stage earlier than any pointer change
       it causes. A pointer difference above 16 drops alignment. The lane
       side follows a core reset through a synchronizer that asserts at once.
     - test ``resets``
     - passes
   * - R7
     - A table change at the MTP boundary is behind the demapper's look-ahead
       and the port's read-ahead, so slots 1 to 3 go to the old owner.
     - medium
     - The upstream table switches when the look-ahead index wraps. A port's
       table switches at its look-up stage, and its header carries ACT in the
       MTP before.
     - test ``alloc``
     - passes
   * - R8
     - After a lane reset a stream resumes mid-line and every later chunk end
       is off.
     - high
     - Loss of alignment marks every stream broken. A broken stream drops its
       data and restarts its region, pacer and tracker at its next LS.
     - test ``resets`` (lane reset mid-line)
     - passes
   * - R9
     - An asynchronous core reset changes port and OSD outputs inside the
       neighbours' setup windows.
     - medium
     - Port ``valid`` clears at the first clock edge in reset. Port data
       registers and OSD stages have no reset.
     - test ``resets`` (core reset at several phases)
     - passes
   * - R10
     - The edge strips cannot hold their logic at 46% once SRAMs and
       corridors are placed.
     - high
     - Corridors hold only wrapper registers, OSD stages and buffers and count
       as blockage. The outline is computed from the first synthesis.
     - utilization figure, detailed route and DRC of the sign-off runs,
       net counts across the strips (run 8)
     - passes in runs 7, 9, 10 and 11, with 45.9% at the floorplan and
       56.5% at the end (57.7% in run 11), no violation left by the
       detailed router and DRC clean.
       Run 8's counts give the strips' routing margin (*Terceira-MSTB
       floorplan*, *Routing margin*)
   * - R11
     - The channel between the SRAM rows cannot carry the east-west buses.
     - high
     - Corridors are sized from their net counts at 70% of the adjusted
       tracks, and the floorplan document lists the counts.
     - detailed route and DRC of the sign-off runs, global route
       congestion by region (run 8)
     - passes in runs 7, 9, 10 and 11, with no violation left by the
       detailed router and DRC clean. On the sign-off placement (run 8, seed 1) the
       array with its corridors and row channel held 11 tracks of the
       global route's excess over the adjusted capacity, and none over the
       real tracks
   * - R12
     - No single orientation gives write pins west and read pins east.
     - medium
     - North row R270, south row its north-south mirror, so both rows' read
       addresses face the channel between them.
     - CI floorplan check
     - passes
   * - R13
     - A Gray bit launched from an early lane leaf and caught by a late core
       leaf, against another the other way, spreads 1.1 ns.
     - medium
     - Each pointer's launch flops share one clock leaf, and so do its first
       stages, with 0.1 ns of local skew. The Gray report counts clock arrival
       and data together.
     - Gray report, skew script
     - passes, Gray report and clock report of runs 3 and 7
   * - S1
     - A line's last bytes sit in the demapper's part-filled word until later
       data arrive, so the line end waits and the tail can be lost.
     - high
     - At LE the part-filled word is padded and written. The LE entry's slot
       number tells the reader how much of the word is data.
     - test ``control`` (line ending mid-word before blanking)
     - passes
   * - S2
     - Control symbols on all four lanes take four FIFO entries each, so the
       control FIFO overflows while the region has room, and nothing notices.
     - high
     - One entry per control slot. The depth is sized for the shortest lines
       that a full region holds. An overflow marks the stream broken and is
       counted.
     - test ``flow`` (control FIFO overflow)
     - passes
   * - S3
     - An asynchronous clear from another domain changes a flag inside the
       setup window of running logic, so other lanes' pointers update in part.
     - high
     - Resets that reach running logic of another domain are synchronized
       levels, and that logic stops using the state before clearing it on an
       edge.
     - test ``resets`` (lane resets at several phases)
     - passes
   * - S4
     - Same-bank waits push a stream's data past six cycles from its request,
       and its two-word buffer empties.
     - high
     - Six cycles count from the slot's look-up. Reads run ahead into
       seven-word buffers sized for the worst same-bank wait.
     - tests ``banks`` and ``read_path`` (both streams at full rate meeting
       on one bank, which is the worst wait at two streams)
     - passes

Weaknesses found later
======================

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - id
     - case
     - state
   * - W1
     - Lines shorter than the 640-byte minimum, with an LE and a data slot of
       one stream in every group, complete two words a cycle against one bank
       write, and the write staging overflows silently in silicon.
     - Fixed. The packer bounds the staging from the writer's count and
       drops a word that it could not hold, as at a full region: counted in
       ``OVERFLOW``, the stream broken until its next LS. Test short_lines
       sends bursts of 4-byte lines on stream 0 beside legal lines at full
       rate on stream 1, and checks the counters, the broken flag, the
       restart at the next LS and every byte of stream 1. On the RTL before
       the fix the assertion fired and the stream went out of step with
       ``OVERFLOW`` at 0.
   * - W2
     - A stuck bit of the lane side's settle counter and an inverted reload
       condition of the deskew's SR positions survived the mutants, since the
       pointer-distance check and the reload timing hid them.
     - Test lane_resets now overruns one lane's buffer alone (rounds 6 to 9)
       and slips lanes 2 and 3 by a symbol at an SR (rounds 10 and 11). Each
       must cost alignment once. Both mutants fail it, and the sign-off
       mutant runs read 30 of 30 and 20 of 20. These rounds run one lane
       clock 5% off the others and hold SRs back, which is outside normal
       operation.
   * - W3
     - Short lines can bring three control slots of one stream into one port
       group (LE, LS, a data slot and LE). The slot filler sends at most two
       a cycle and sent the data behind the third in its place, so padding
       bytes left as data where an LE belonged. Test short_lines found it on
       about one random seed in five.
     - Fixed. The filler stops the stream's data at a third control slot in
       the cycle, which then waits for the next cycle, as the specification
       now states under *Filling a stream's slot*. Test short_lines passes
       on 24 simulator seeds, including the two that failed before.
   * - W4
     - A second mutant draw, beside the sign-off's, left four survivors: the
       writer's ``broken`` input held at 0, a constant in the pacer's
       restart, the reset synchronizer's test-mode path and the APB bridge's
       ``running_q`` never reset.
     - Three are killed now. Test resets ends its third round with a write
       that clears ``ACT_SEEN`` and checks that the count survives
       ``presetn``, which the bridge without its reset repeats as a new
       transfer. Test test_mode runs traffic and a core reset with
       ``test_mode`` = 1. Test short_lines follows each break with six short
       lines after one LS, which a stale staged count cuts short. The
       pacer's constant is equivalent: it holds for the one cycle after a
       restart, in which the slot filler sends no data and the underflow
       count reads only bit 0 of the payload flags. The second draw reads
       29 of 30 and 20 of 20, the sign-off draw 30 of 30 and 20 of 20.
   * - W5
     - The floorplan check, first run on a routed layout for the ECO, found
       that after the clock tree the ``scan_en`` tree has nets of up to 37
       pins against the placement's budget of 24 loads, in 1.0 as in the
       ECO, since the tree's gate copies take their test enable from their
       originals' nets. Its search for ``scan_en`` behind each gate's test
       enable also stopped at 64 nets, short of the repair buffers.
     - The check has a routed stage, which reports the largest net and
       leaves the budget to the placed stage, where it holds (25 pins).
       Slew and capacitance on the tree are the sign-off's limits and pass.
       The search budget is 4,096 nets, and all 1,768 gates pass. The
       ``scan_en`` timing in capture is not analysed, as before. Release 1.2
       found the cause elsewhere and judges the budget at the routed stage
       too (row C7).
   * - W6
     - Two one-line faults that no run showed on release 1.6's bench: the
       lane's registered ``valid`` without its reset, so that ``STATUS``
       shows a lane in reset as valid, and the deskew's wait counter cleared
       only on a restart with no SR found, so that it runs on while no lane
       has found SR and the 8-cycle wait after the first SR can end early.
     - Test ``lane_resets`` reads lane 2's valid bit as 0 during its long
       reset, and tests ``test_mode`` and ``lane_timing`` (both in the
       ``test_mode`` run) read each lane's valid bit at every ``STATUS`` read
       of their slowed lane and core resets: 0 in reset, 1 out of it. Test ``align_window`` (``test_mode``
       run) lines the lanes up, slips lane 3 by 16 symbols, so that it finds
       each SR about five core cycles after the others, and then in eight
       rounds drops lane 0's ``valid`` for three words, one lane word later
       after the SR each round; ``STATUS`` must show the block aligned on the
       next SR. The first fault fails runs ``lane_resets,descrambler`` and
       ``test_mode,align_window`` of the sign-off's bench, the second fails
       ``test_mode,align_window`` there and test ``align_window`` on
       simulator seeds 1 to 16, where the unchanged RTL passes. The RTL is
       as release 1.6 has it.

Review of release 1.1
=====================

Release 1.1 adds ``EB_PEAK`` as an ECO on the routed 1.0 layout. The change as
specified (the *Peak fill* section of *Terceira-MSTB specification*, the
interface rows, and how it is built) was reviewed by a reviewer who had no
part in it, with the requirements, the floorplan and the integration notes.
The reviewer worked the cases below and one timing estimate in the static
timer on a hand-built path. Rows P1 to P13 are the reviewer's, P14 and P15
were found while the testbench was written, and P16 by the sign-off's
mutant draw.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 15 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - run yet
   * - P1
     - The fill is taken on the core side, so words still in the write
       pointer's synchronizer, and the lane's late view of the read pointer,
       are not in it. A lane that filled reads about 11 to 13, so "how close
       a lane runs to full" is read low.
     - high
     - The register stays the core's view, as the change asks. The
       specification states that the lane side can count up to 5 words
       more, so a field of 11 or more means the lane may have been full, and
       that a lane whose reads stop for longer reads 16. A lane-side measure
       would need a handshake back into the core for each lane.
     - test ``lane_resets`` (overrun rounds read 11 and 12, the stall round
       reads 16)
     - passes
   * - P2
     - The skew run's bound of 13 words cannot fail falsely but can miss an
       overflow, since the core-side field stays below the lane's count.
     - medium
     - The bound stays the depth table's, now 14 (P13). Overflow is judged by
       the ``OVERFLOW`` and ``ALIGN_LOSS`` counters, which the skew run
       already requires to stay at 0.
     - test ``skew``
     - passes
   * - P3
     - Which copy of the write pointer gives the fill was not named. With
       the third stage itself, a lane with no skew would read 0 while it
       carries traffic.
     - medium
     - The fill uses the third stage registered once more, and the read
       decision the third stage a cycle earlier, so every word counts for
       at least one cycle.
     - test ``skew`` (no lane reads 0)
     - passes
   * - P4
     - A clear already in the core half when ``presetn`` asserts completes,
       which "presetn changes nothing" did not allow for.
     - medium
     - Stated: a read after the release shows the old peaks or the fills
       since that clear.
     - none; at the peaks of the reset test (2 to 3 words) the two outcomes
       cannot be told apart
     - not tested
   * - P5
     - The fill runs from the deskew in the west strip to the peak registers
       in the north strip, 0.7 to 1.8 mm. Unbuffered, the reviewer's path
       missed setup by 0.087 ns and broke the slew limit.
     - medium
     - The ECO's repairs, timed on the sign-off parasitics, buffer these
       nets. Before them the worst path missed by 1.345 ns.
     - sign-off ``slack`` and ``electrical`` on the ECO layout
     - run 14
   * - P6
     - With every 1.0 cell locked there is no free site, since fillers close
       every gap.
     - medium
     - The ECO lifts the fillers while it legalizes, then puts back, under
       its own name, every filler whose sites no new cell took.
     - sign-off ``frozen`` (no 1.0 cell moved)
     - run 14
   * - P7
     - Scan was not specified for the new flops.
     - medium
     - They are scan flops on ``scan_en``, stitched into core chain 1 ahead
       of the register block's flop nearest to them (3,028 to 3,048 flops).
       The chain report is traced from the ECO layout.
     - scan shift simulation on the ECO layout
     - run 14
   * - P8
     - "Since software last looked" suggests that a read clears.
     - low
     - Now "since the last write to ``EB_PEAK``".
     - text
     - done
   * - P9
     - During one lane's reset the other lanes hunt and wait for it, so their
       fields rise.
     - low
     - Stated.
     - text
     - done
   * - P10
     - A value from 17 to 31 while hunting drops no alignment.
     - low
     - Reworded: the depth check treats it as a fault, which drops alignment
       if the block was aligned and restarts the hunt otherwise.
     - text
     - done
   * - P11
     - On the core side an aligned lane reads its skew in words plus 1, not
       the lane side's 3.
     - low
     - Reworded.
     - test ``skew`` (lanes read 2 to 4)
     - passes
   * - P12
     - The row for a read right after ``core_rst_n`` left out the
       ``apb_slverr`` outcome.
     - low
     - The row refers to the outcome of any access after ``core_rst_n``.
     - test ``resets``
     - passes
   * - P13
     - The depth table gave the write pointer latency as 3.6 ns and 2 words.
       Three core stages take 36.4 ns, 3 words.
     - low
     - Corrected in release 1.1. The sum is 14 words of 16, not 13, and the
       skew run's bound follows it.
     - text
     - done
   * - P14
     - A clear that loads 0 in place of its own cycle's fill is not seen at
       the pins, because the fill of that cycle is rarely above every later
       fill. That mutant passed every run.
     - medium
     - An assertion in the register block checks that a clear takes the
       fill of its own cycle. The mutant now fails runs ``apb`` and
       ``lane_resets``.
     - tests ``apb``, ``lane_resets``
     - passes
   * - P15
     - Round 5 of ``lane_resets`` (a slow core) lost alignment twice once the
       new register reads moved its timing, because an SR arrived while the
       buffers were still full.
     - low
     - The round now holds SRs back during the slow window and for 120 core
       cycles after it, as the overrun rounds already do. Its pass in 1.0
       rested on its timing, which is listed here rather than left silent.
     - test ``lane_resets``
     - passes
   * - P16
     - The sign-off mutant draw on the patched RTL reached 1.0 logic that no
       draw had before: with ``!loss`` held at 1 in the hunt, the block
       aligned in a cycle in which all four lanes found SR while a loss held,
       and counted a loss that the specification says is not counted. No
       run caught it (control draw 19 of 20).
     - medium
     - Test ``resets`` gains a round in the hunt that lines the lanes' SR
       words up and drops lane 1's ``valid`` right after its SR word, then
       checks that ``ALIGN_LOSS`` stays 0 and that the block aligns at the
       next SR. The mutant fails it on 32 seeds and 8 core periods, and the
       draw reads 20 of 20. After the round the run's last traffic has the
       lane clocks in phase, and only a ``valid`` loss is tried in that
       cycle, not an overflow or a lane reset.
     - test ``resets``
     - passes

Review of release 1.2
=====================

Release 1.2 rebuilds the block with ``EB_PEAK`` in the RTL, moves every
clock gate to the middle of its registers before the clock tree instead of
copying gates, and restitches the scan chains after the tree by clock
leaf. The change as planned was reviewed by a reviewer who had no part in
it, with the requirements, the plan and two databases after the clock tree
on one placement (1.2's clock flow and 1.1's), timed on estimated
parasitics. The chain cases were worked on the restitch script run on the
1.2 database. The reviewer reported one fault (C7), and the sign-off's
equivalence check and gate simulation found another (C8).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 15 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - run yet
   * - C1
     - The widest gated groups keep one gate: a write staging entry's 128
       registers spread over about 1,000 x 700 um, the reader rings, the
       repackers and the banks. Their branches run 5 levels and reach their
       last register at 3.01 to 3.17 ns at ss, below the tree's own latest
       register, with slews up to 0.38 ns.
     - none
     - No fault shown.
     - clock report, sign-off ``clocks``
     - run 16, passes
   * - C2
     - A gate now stands up to 703 um from the cell that drives its enable.
       The clock gating setup at ss is +2.71 ns at worst (1.1's flow:
       +1.83 ns), hold at ff +0.42 ns.
     - none
     - No fault shown.
     - sign-off ``slack``
     - run 16, passes
   * - C3
     - Insertion and skew at ss and ff: ``core_clk`` 3.17 ns and 0.31 ns at
       ss, 1.31 and 0.14 ns at ff (1.1's flow on the same placement:
       3.78 ns at ss, over the limit), lanes 1.48 to 1.68 ns, ``pclk``
       0.80 ns.
     - none
     - No fault shown.
     - clock report, sign-off ``clocks``
     - run 16, passes
   * - C4
     - A chain restitched by clock leaf runs through gated and ungated
       branches in tree order. Each chain keeps one clock, so no lockup is
       needed, none ends on a ``meta_q`` flop, and there are no falling-edge
       flops for the ordering rule to act on. 7 of 14,779 connections
       capture more than 0.05 ns after they launch at ff (45 before), the
       chain ends run up to 3.2 mm to their ports, and shift hold at ff is
       +0.10 ns after repair.
     - none
     - No fault shown.
     - scan shift simulation, sign-off ``slack``
     - run 16, passes
   * - C5
     - Registers on port paths must stay within 300 ps of their clock's
       mean arrival. The worst on ``core_clk`` is 188 ps from the mean at
       ss (1.1's flow: 132 ps), the lanes and ``pclk`` below 95 ps.
     - none
     - No fault shown.
     - sign-off ``slack`` (port skew)
     - run 16, passes
   * - C6
     - The lane trees and the Gray groups' own leaves are left as they are.
       Each Gray group shows no local skew at either corner on estimated
       parasitics, which cannot show skew within a net; the routed
       extraction can.
     - none
     - No fault shown.
     - Gray report, clock report
     - run 16, passes
   * - C7
     - After the tree, 9 nets of the ``scan_en`` tree carry 25 to 33 loads
       against the floorplan's budget of 24, most of them scan flop enables
       only, so the gate copies of 1.1 were not their cause. The repairs
       after the tree ran with the test ports under case analysis and with
       no fanout limit set, and rebuffered the tree freely.
     - medium
     - The repairs after the tree and on the global routes set the fanout
       budget and repair the test ports' trees with their case analysis
       lifted, as placement does. The floorplan check judges the budget on
       the routed design too, and the clock gates' test enable nets with it.
     - floorplan check, routed stage
     - run 16, passes
   * - C8
     - The restitch took as a chain's tail the input of the first buffer
       behind ``scan_out`` whose net a flop drives. On one chain that was a
       repair buffer on the old last flop's Q that also drove the flop's own
       feedback into its enable mux, so the feedback moved onto the new
       last flop. Six registers of the stream 0 control FIFO differed from
       the synthesized netlist, and the final netlist sent data in place of
       LS symbols. The reviewer's chain case did not show it, nor did the
       scan shift simulation, which only shifts.
     - high
     - The tail is the first buffer, walking back from the port, whose input
       net carries anything but the way to ``scan_out``. After wiring, the
       restitch fails the stage if any input but a scan input, or a buffer
       that drives only a ``scan_out`` port, has changed its net; the old
       tail rule, tried on the same tree, stops the stage.
     - sign-off ``equiv``, ``gatesim``
     - run 16, passes

Review of release 1.3
=====================

Release 1.3 adds 60 groups of spare cells after the first legalization,
sizes the clock gates to drive 2 before the tree, and restitches the core
scan chains so that each runs from its ``scan_in`` to its ``scan_out`` by
slices of clock leaves. The change as planned was reviewed by a reviewer
who had no part in it, with the requirements, the plan and one build of
the change (56 groups then), whose databases after placement, the tree and
routing were copied and probed, and whose placement stage was run again at
placer seeds 2 to 7. The reviewer reported three faults (D1 to D3).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 15 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - run yet
   * - D1
     - The planned count of groups equalled the cover of one placement.
       Placement run again at seeds 2 to 7 needed 56, 55, 56, 55, 57 and 57
       groups, and at seeds 6 and 7 the stage stopped: "the registers need
       57 spare groups to lie within 135.0 um, planned 56". A lone register
       between the SRAM rows took a group of its own.
     - high
     - 60 groups are planned, three above the largest cover seen; the rest
       go where one group serves the most registers, and the stage fails
       only if the cover needs more than 60.
     - placement, floorplan check
     - run 19, passes
   * - D2
     - A fix of 30 gates and 4 flops does not find its cells within 150 um.
       Of the 4,543 ``u_read_side`` registers, 4,538 had fewer than 30
       spare gates within 150 um (median 18), and the 30th lay 250 um away
       at the median and 413 um at worst. At ss three spare gates in a path
       cost 1.21 ns at 150 um and 1.63 ns at 250 um, against 0.52 ns beside
       the logic, and the read side's thinnest setup slack was 2.344 ns.
     - medium
     - None in the count, which stays near the 1.5% of the synthesized
       cells that the release asks for: 30 gates within 150 um of every
       register would take about 2.5 times as many spares. The spare report
       gives each unit's reach of a fix of that size (the four nearest
       groups), and the floorplan document its cost at ss.
     - spare report
     - run 19, measured
   * - D3
     - Reach is measured in a straight line, and a fix is wired in rows and
       columns: 2,190 of 14,788 registers lay more than 150 um of such wire
       from a spare of some kind (worst 198.4 um). The margin behind the
       135 um radius did not add up either: half a group's diagonal (14.6
       um) and legalization (up to 13.3 um) could take a spare 161 um from a
       register. The rule held on seeds 1 to 5 with 4.4 to 5.2 um to spare.
     - low
     - The groups are laid out in 20 um rows before legalization, and the
       floorplan check judges the distance of every register on the placed
       and the routed design. The floorplan document states that the
       distance is a straight line, and the wire up to 1.4 times longer.
     - floorplan check, spare report
     - run 19, passes
   * - D4
     - A spare flop with clock and reset tied low, in the four-state run on
       the placed, tree and final netlists with a probe of every spare
       output and tie net, and in Verilator from random starts: every flop
       holds 0, every tie net its value. Equivalence of the placed netlist
       with the spares against the RTL passed, and early sign-off found no
       unconstrained endpoint.
     - none
     - No fault shown.
     - own four-state run, sign-off ``equiv``, ``gatesim``
     - run 19, passes
   * - D5
     - Spares beside the Gray synchronizers and lane flops: Gray spread at
       most 0.079 ns and delay 0.858 ns at ss, hold at ff at least +0.086
       ns on ``core_clk`` and +0.157 ns on the lanes (flow's timing).
     - none
     - No fault shown.
     - Gray report, sign-off ``slack``
     - run 19, passes
   * - D6
     - A group in a crowded strip: legalization moved spares at most 11.6
       um (13.3 um at other seeds), the densest 60 um square round a group
       was 81% full, 4% of it spares, and no tie cell abutted a logic cell.
     - none
     - No fault shown.
     - sign-off ``placement``, ``drc``
     - run 19, passes
   * - D7
     - Chains across gates and domains: each chain holds one clock, none
       ends on ``meta_q``, the design has no falling-edge flop, and every
       clock gate's test enable follows ``scan_en``. The largest ``scan_en``
       net had 25 pins placed, 24 after the tree and 23 routed. The scan
       shift run passes on the tree netlist and fails on a wrong length.
     - none
     - No fault shown.
     - floorplan check, scan shift run
     - run 19, passes
   * - D8
     - The spares' leakage against the power goal: 4.2 nW at tt and 4.8 uW
       at ss, against 3.6 mW below the 173.4 mW goal, and no spare pin on
       any clock net.
     - none
     - No fault shown.
     - sign-off ``power``, ``goals``, spare report
     - run 19, passes

Review of release 1.3.1
=======================

Release 1.3.1 makes a write to a read-only address answer with
``apb_slverr``, as a metal-only ECO on the routed 1.3 layout built from its
spare cells. The change was reviewed twice by reviewers who had no part in
it, each with the requirements, the change as specified (interface and
specification, the RTL and model patch, the gate list), the spare groups'
table of run 20 and the floorplan document. The first review took the first
gate list. Sign-off then found that list breaking the slew limit (E6), and
the second review took the gate list that replaced it. Each reviewer worked
every word address through the gates by script, placed the gates by the
list's rule on the groups' table and estimated slews and the new paths'
timing. Neither read the register table, the ECO script or the layout.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 15 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - run yet
   * - E1
     - Every word address, read and write, with the read error at 0 and 1,
       through both gate lists and the patched RTL. Neither list misses a
       read-only address, and reads are unchanged. The revised decode also
       matches 393 word addresses outside the read-only set, 21 of them in
       used blocks (global words 12 to 63 outside the registers, stream
       offsets 0x2C to 0x3C). Each of them already answers with an error
       that the held address alone decides, so ``error_q`` takes 1 either
       way.
     - none
     - No fault shown. The gate list's header gives the reduced decode and
       why those addresses may match.
     - sign-off ``equiv`` and ``rtl`` on the ECO netlist
     - run 22, passes
   * - E2
     - A write of 0 to ``ID``: the patched RTL answers with ``apb_slverr``,
       but the model's new read-only function was called by nothing and no
       test looked at the error.
     - high
     - The bench's register write now expects ``apb_slverr`` exactly where
       the model's ``register_read_only`` or its unused-address rule says,
       and a ``read_only`` test writes every read-only address (entries 0,
       1 and 63 of each active table), every writable one, and a read-only
       one in a core reset, in the first cycle after ``core_rst_n`` and
       after ``presetn``, and in the cycle that copies port 0's table. It
       runs in the ``apb`` run, since the sign-off command takes at most 12
       runs. On release 1.3's registers it fails with 29 errors.
     - bench ``+test=apb,read_only``
     - run 23
   * - E3
     - The gate list names no spare cell, so its reach cannot be judged from
       it.
     - low
     - None in the list: the ECO script takes the spares by query when it
       runs and writes the ones that it took, and the floorplan check and
       spare report hold those to the gate list.
     - floorplan check, spare report
     - run 23
   * - E4
     - The interface's row for a read-only write in the first cycle after
       ``presetn`` spoke of a settle window, where the row above it says
       that such an access is taken normally.
     - low
     - Row rewritten: taken normally, as any access then, answering with
       ``apb_slverr`` and changing nothing.
     - bench ``read_only``, the ``presetn`` rounds
     - run 23
   * - E5
     - Scan: only ``error_q``'s ``D`` moves, so the chains and the shift run
       are unchanged, but a capture pattern made on 1.3 (address 0x800,
       ``write_q`` 1, read error 0) expects 0 where 1.3.1 captures 1.
     - low
     - *Terceira-MSTB integration*, *Spare cells*, says that test patterns
       for 1.3.1 must come from its own netlist.
     - scan shift run
     - run 23
   * - E6
     - Long nets on weak drivers. The first gate list (three ``mux2`` over
       groups 31 to 34) broke the 0.75 ns slew limit at ss on 14 pins in
       sign-off: ``address_q[8]``'s net with 355 um more wire (1.32 ns),
       ``a21oi`` and ``o21ai`` outputs over 240 to 290 um (1.02 to 1.17 ns),
       a ``mux2`` over 529 um (0.86 ns). A split over groups 32 to 34 broke
       it on address bits 2 to 5 with 230 um more wire (0.78 to 0.95 ns, the
       flow's extraction).
     - high
     - Gate list revised: every gate that reads address bits 2 to 10 sits in
       group 33, the only group within 100 um of those registers, bits 5
       and 8 come from the ``inv_2`` and ``nor2_4`` that their registers
       already drive, and every net over 150 um is driven by a ``mux2``,
       ``inv`` or ``buf``. The ECO stage now fails on any broken slew, load
       or fanout limit before it saves the layout.
     - sign-off ``electrical``, ECO stage
     - run 21 failed, run 22 passes
   * - E7
     - The revised list's header said that every gate reading an address
       bit sits in group 33, but the last stage reads bit 11 in group 32,
       376 um from its register.
     - low
     - Header corrected: bit 11's register drives 4, and its net holds the
       limit with that wire.
     - sign-off ``electrical``
     - run 22, passes
   * - E8
     - Slews at the limit on the revised list: ``address_q[10]`` (drive 1)
       with up to 130 um more wire, bits 2 to 4 with 33 to 77 um, estimated
       at up to 0.71 ns.
     - none
     - Measured: sign-off's ``electrical`` passes on the ECO layout.
     - sign-off ``electrical``
     - run 22, passes
   * - E9
     - The new paths' timing. Estimated worst setup at ss +6.0 ns
       (``address_q[4]`` through eight gates and 460 um to ``error_q``),
       hold at ff +0.2 ns (``write_q`` through one inverter), and +0.62 ns
       more delay on the old read error path.
     - none
     - No fault shown; measured by ``make eco-report`` on the sign-off
       parasitics of the ECO layout.
     - ``make eco-report``, sign-off ``slack``
     - run 23
   * - E10
     - The three signals taken from cells of the 1.3 netlist: on a netlist
       where a register drives no such cell, or two, the patch would wire
       the wrong one or a far spare.
     - low
     - The ECO stage fails unless exactly one cell of the named function
       reads exactly the named nets, and ``make`` rebuilds 1.3's routed
       database to the same SHA-256 before the ECO runs.
     - ECO stage
     - run 23
   * - E11
     - Reset edges: a read-only write during a core reset, in the first
       cycle after ``core_rst_n`` and after ``presetn``; ``error_q`` with a
       held address 0x800 and ``write_q`` 1 in reset.
     - none
     - No fault shown: ``error_q`` has an asynchronous reset, and the
       bridge answers a transfer in a core reset with the error as before.
       The pins do not show whether a write in the first cycle after
       ``core_rst_n`` found the core still in reset; the bench saw both.
     - bench ``read_only``, sign-off ``equiv``
     - run 23
   * - E12
     - A write to an active table in the cycle that copies it.
     - none
     - No fault shown: the error depends only on the held address and write
       flag. The bench aims at the copy cycle of port 0's table (2 exact
       hits); the upstream and port 1 tables are not aimed at.
     - bench ``read_only``
     - run 23
   * - E13
     - Mutants of other draws (a probe beside the sign-off's default draw,
       on the 1.3.1 bench). Draw 2 left one mutant, draw 3 six (24 of 30,
       below the bar), draw 4 two of 30 and two of 20, draw 5 ten of 30 and
       three of 20 (20 of 30, below the bar). Among them: table entries and
       lane flops that miss a reset, a lane's Gray pointer bit, the pacer's
       payload and trim, the repacker's table take, the writer's tie rule,
       the packer's last-index compare and the demapper's all-K test.
     - medium
     - Sixteen got tests in the bench: a core reset that refuses an
       all-ones write and then reads every table and stream parameter, lane
       resets and core resets read between the edges of a slowed lane
       clock, a valid gap before an SR, exact payloads under trims, dense
       lines with region wraps and malformed slots, port 1 commits with
       ``ready`` held in the ACT MTP, stream 1 with its control FIFO full,
       an LE after a lone LS. Six are judged equivalent: the pacer's ``ge_q``
       on a restart (the filler drops its held word in the same cycle, so
       nothing is sent on it), the packer's parity in a broken cycle (the
       next cycle is broken or restarted, which clears it, and a broken
       stream writes nothing), the deskew's ``rd_gray_q`` and ``rd_ptr_q``
       resets (``live`` stays low for cycles after any core reset and loads
       0 on the first edge), the register block's ``request_q`` reset (one
       more read, without side effects, of a transfer that the bridge has
       already answered), and an inverted middle stage of the overflow
       synchronizer (its edges keep their cycle, and the one extra edge
       after a reset falls in the cycles that ``live_q`` masks). Three are open: a fourth head in the control FIFO for one
       cycle, an extra restart count when a broken stream is disabled with
       an LS in flight, and ``ACT_SEEN`` counting an ACT in the cycle that
       alignment falls. Draws now give 30 of 30 and 20 of 20 (default and
       4), 29 and 20 (2), 26 and 20 (3), 27 and 19 (5).
     - sign-off ``mutants`` (default draw), probe draws 2 to 5
     - run 23; three open
   * - T1
     - The ``core_clk`` trunk's insertion budget (trunk at most 1.8 ns and
       the deepest tap at most 1.4 ns) leaves out the tap inverter (0.18 to
       0.31 ns) and the balance's dead band (0.1 ns): at those ceilings the
       estimate comes to 3.61 ns, 3.87 ns routed.
     - medium
     - The budget is the raw trunk to the deepest tap, its inverter, its
       tree and the dead band, 3.10 ns on the estimate. The tree stage fails
       above 3.24 ns insertion or 0.44 ns skew on its estimate (the limits
       less run 23's routing growth).
     - ``flow/clock_trunk.tcl``; runs 24, 26
     - run 26
   * - T2
     - The routing growth of insertion and skew (0.26 and 0.16 ns) was
       measured on run 23's tree, built by the builder from the pin, not
       on the trunk, whose long wires run through the corridors.
     - medium
     - Measured again on the release layout: the routed figures on the
       sign-off's extraction against the estimate after the tree.
     - run 26
     - run 26
   * - T3
     - The balance's bound on skew (the widest tap plus the shortfalls)
       misses taps left late within the dead band and taps left short by up
       to 0.14 ns, where no cell comes nearer than the shortfall. Worked
       case: 0.173 + 0.10 + 0.14 = 0.41 ns on the estimate.
     - medium
     - The floorplan document gives that bound, and the tree stage fails on
       the estimated skew itself (row T1).
     - ``flow/clock_trunk.tcl``; run 24
     - run 24
   * - T4
     - A placer seed can still decide a clock limit: the first four-seed
       trial put seed 2 at 0.456 ns of skew on the estimate, 0.616 ns with
       the routing growth.
     - medium
     - The stage check of row T1 fails such a seed, and the four-seed table
       is read on every release. The balance was made finer before the
       table of run 24.
     - ``make seed-trials``; run 24
     - run 24
   * - T5
     - The document said the gated trees route at normal spacing while the
       script gave them the builder's double-spacing rule.
     - medium
     - The gated trees keep the builder's rule, as in release 1.3, since
       the trials showed no change in overflow beyond the spread between
       seeds; the document says so.
     - run 24
     - run 24
   * - T6
     - A gate whose registers wrap a corner of two tap regions hangs on
       the tap nearest its mean, which can be the other tap, so its branch
       crosses the border (registers at (110, 20) and (170, 160) um on
       ``west_low``, their mean nearer ``south_1``).
     - low
     - A gate hangs on the tap of its registers.
     - ``flow/clock_trunk.tcl``
     - run 26
   * - T7
     - The document said ``scan_en`` is left free during the repairs; the
       script holds it by case analysis and repairs shift through the shift
       scenes.
     - low
     - The document says what the script does.
     - none needed
     - not applicable
   * - T8
     - The trunk's lengths in the document were wrong, and the drivers of
       the channel and corridor taps stood beyond their taps, so their
       wires doubled back 230 to 330 um through the busiest passages.
     - low
     - The figures are corrected, and those drivers stand on the arms' way.
     - ``flow/settings.tcl``; run 24
     - run 24
   * - T9
     - Comments in the clock tree script still said that no gate is copied
       and that the builder may copy gates.
     - low
     - Comments corrected.
     - none needed
     - not applicable
   * - T10
     - Hold between taps at ff: the uncommon path is about 0.9 ns a side,
       so the 5% derate costs about 0.09 ns, and the routing growth of skew
       scaled to ff (about 0.08 ns) leaves about 0.02 ns of the flow's 0.1
       ns hold margin, short of the +0.060 ns aim.
     - medium
     - The routed repairs repair hold to +0.08 ns on the sign-off's
       parasitics, which covers it; the document says the aim rests on them.
     - sign-off ``slack``; run 26
     - run 26

Pacing change of release 1.5
============================

Release 1.5 replaces the plan's pacing loop, which trimmed the payload by one
slot below ``PACE_LOW``, with a hold (*Payload pacer* in *Terceira-MSTB
specification*). Rows L1 and L2 are the two cases that failed on release
1.4. Rows L3 to L9 are the review of the change by a reviewer outside it, who
worked the cases by hand through the RTL and with a behavioural model of the
port's slots, not with the RTL in simulation. Cases that held are not listed:
an LE followed at once by the next LS, a restart, a disable and re-enable, a
moved stream, a held stream overflowing its region or control FIFO, a ``RATE``
under one slot with an LE, and the counted ``UNDERFLOW`` at 1, 16, 48 and 63
slots with ``RATE`` at the need and 3% either side, with and without the
down-spread.

Row L10 is the case that release 1.6 mends. Release 1.5's hold lifted on
the level alone, which counts words that are not yet on hand.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 15 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - run yet
   * - L1
     - A stream starts at its LS with an empty region, and the port sends
       the LS at once. A stream on 16 upstream slots at ``RATE`` 13,375 (just
       below its need), ``PACE_LOW`` 4 and ``PACE_HIGH`` 32, enabled six
       times, then had a payload of 12 or 13 slots before any word was
       complete, and its slots carried stuffing inside the line at every
       start.
     - high
     - A stream whose level is below ``PACE_LOW`` is held: its payload left
       is dropped in every cycle, so it sends data only while ``PACE_LOW``
       words wait in its region. ``PACE_LOW`` must be at least 4 and at
       least an eighth of the stream's slots in its port table.
     - tests ``pacing_start`` and ``pacing_full`` (one stream on all 63
       slots with ``PACE_LOW`` 8); run ``skew`` with ``PACE`` 4 and 20,
       started at the first LS
     - run 28
   * - L2
     - A ``RATE`` under one slot gave a payload of 0 in every MTP below
       ``PACE_LOW``. At ``RATE`` 768 and ``PACE_LOW`` 8, a line of 200 data
       slots followed by stuffing left its last 56 data slots and its LE in
       the buffer until the source sent more.
     - high
     - The hold does not apply once the stream's newest control slot is an
       LE that reached the control FIFO 16 or more cycles ago, since the
       whole line is then in the buffer. An LS that arrives holds the stream
       again in the same cycle.
     - tests ``pacing_slow`` and ``pacing`` (a held line drains at
       ``RATE`` once its LE has arrived)
     - run 28
   * - L3
     - Stuffing that the hold causes inside a line is not counted. After a
       start the LS goes out at once and the stream is then held until its
       level reaches ``PACE_LOW``: at 16 slots, ``RATE`` 13,375 and
       ``PACE_LOW`` 4, about 52 slots of stuffing follow the LS, the
       stuffing of L1's failing case. ``UNDERFLOW`` reads 0 because the
       hold zeroes the payload.
     - high (reviewer)
     - None in 1.5. The requirement counts as underflow a slot that the
       payload gave the stream without data. Stuffing that the pacing loop
       chooses, as the plan's one-slot trim did, is the loop trimming the
       payload. Holding the LS back until the level reaches ``PACE_LOW``
       would start the line with its words on hand, and counting held
       stuffing would need a new counter; both wait for a later release.
     - test ``pacing_start`` (counted underflow only)
     - run 28
   * - L4
     - The hold drops the whole payload left of an MTP. With the lanes at
       the full 0.5% down-spread and ``RATE`` at the need, a 16-slot stream
       is 0.065 slots short per MTP and, on the reviewer's model, is held
       for a whole MTP (13 slots of stuffing inside a line) about every 200
       MTPs; with ``PACE`` 8 and 8 about every 24 MTPs.
     - high (reviewer)
     - None in 1.5, for the reason of L3: no slot is stuffed with payload
       left, and a held MTP lifts the level by one MTP of data. A one-slot
       trim inside a running line, with the hold kept for starts, would
       smooth it.
     - run ``skew`` (counted underflow only)
     - run 28
   * - L5
     - The line-end exception follows the newest control slot upstream. An
       LS that arrives before the previous line's tail has drained holds
       that tail: at 16 slots, ``PACE_LOW`` 4 and 40 cycles of blanking,
       about 4.5 words and the LE wait some 35 cycles for the new line's
       data.
     - medium (reviewer)
     - The specification states it (*Payload pacer*). Deciding the
       exception at the read side, from the entries still in the control
       FIFO, waits for a later release.
     - none
     - no test
   * - L6
     - A line that ends at the next LS with no LE never gets the exception:
       at the end of a frame ``PACE_LOW`` - 1 + 7 words stay held through
       the vertical blanking.
     - medium (reviewer)
     - The specification states that a tail drains without new data only
       after an LE.
     - none
     - no test
   * - L7
     - ``RATE`` 3% below the need at 48 and 63 slots: above ``PACE_HIGH``
       the payload grows by one slot only, 51.0 against 51.55 slots
       arriving at 63 slots, and with continuous data the region overflows
       in about 0.7 ms. The limit was there before 1.5.
     - medium (reviewer)
     - The specification states ``RATE`` at least the need less one slot.
     - none
     - no test
   * - L8
     - The bound on ``PACE_LOW`` (4, and an eighth of the stream's port
       slots) is measured, not derived. The reviewer counts at most 6 words
       read after the level that stops them, against ``PACE_LOW`` - 1 words
       and 7 in read-ahead, so ``PACE_LOW`` of 1 would already prevent a
       counted underflow on that count; the RTL's runs on consecutive slots
       needed 6 at 63 slots.
     - low (reviewer)
     - The bound stays as measured, the larger of the two.
     - test ``pacing_full``
     - run 28
   * - L9
     - The 16-cycle wait after an LE was asserted, and ``PACE_LOW`` above
       what the region can hold (about 510 words at ``STREAMS`` = 2) holds a
       stream for good. The wait counts 12 cycles at ``STREAMS`` = 2 and
       about 19 at 4.
     - low (reviewer)
     - The specification derives the 12 cycles for ``STREAMS`` = 2 and
       bounds ``PACE_HIGH`` at ``REGION_WORDS`` - 3. The wait is not scaled
       with ``STREAMS``, which only the built value 2 uses.
     - none
     - no test
   * - L10
     - A line whose data arrive in a burst reaches ``PACE_LOW`` before its
       first word is in the read-ahead buffer. Two streams on 30 upstream
       slots each, in a row, at ``RATE`` 25,104, ``PACE`` 4 and 32, with
       lines of 192 data slots and three MTPs of blanking, stuffed slots
       inside the line at its start, and stream 0's ``UNDERFLOW`` read 6.
     - high
     - A held stream stays held until its level is back at ``PACE_LOW``
       and its read-ahead buffer holds its seven words, and a restart holds
       it at once. A probe outside the bench of lines of 161 to 200 data
       slots with one to three MTPs of blanking underflowed in 118 of 240
       runs on release 1.5 and in none after the change, and one stream on
       port slots 2, 4, ..., 60 in 4 of 80 seeds and in none. The test
       counts underflow only; it does not check that the stream resumes as
       soon as the seven words are on hand.
     - test ``pacing_burst`` (read_path run)
     - run 30
