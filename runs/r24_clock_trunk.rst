=====================================================
Run 24: the core_clk trunk, from trials to four seeds
=====================================================

Run 24 is the set of trials that designed release 1.4's ``core_clk``
trunk, ending in ``make seed-trials SEED_THREADS=2`` on commit
``89a9c7a`` (the trunk of the floorplan document's *Clock trees*, with
release 1.4's spare plan and the floorplan of *The east strip*), which took
seeds 1 to 4 side by side through the first global route after the tree in
about 11 minutes. Every figure below is the clock report's estimate after
the tree at ss_100C_1v60 with the constraints' 5% derate, unless it says
otherwise. The trials before the last ran on seed 2 (and seed 3 where
named), in build folders of their own, on the RTL with 1.3.1's change
folded in.

Before
======

The flow of release 1.3 on the new RTL and seed 2 built a tree of 2,229
buffers from the pin with ``core_clk`` at 4.979 ns of insertion and 0.276
ns of skew, and 22.0 mW of clock power on the timer's estimate at tt. On
run 23's layout the same estimate reads 3.230 ns, and the sign-off's
extraction 3.494 ns: the builder's tree met the limit on one placement and
missed it by 1.5 ns on the next.

Trials
======

.. list-table::
   :header-rows: 1

   * - trial
     - insertion (ns)
     - skew (ns)
     - what it showed
   * - buffer trunk (pin, middle, four arms, 16 taps), one builder call on
       the taps and the gated nets
     - 4.774
     - 1.588
     - the builder does not balance listed gated nets against the tap's
       registers; the lanes' skew rose to 0.83 to 0.89 ns the same way
   * - the same with the gated nets listed first
     - 4.776
     - 1.589
     - the order of the list changes nothing
   * - the builder left free over the trunk
     - 3.911
     - 0.267
     - it buffers the trunk again, so the trunk is not ours
   * - two builder calls, gated nets first, then taps and lane clocks
     - 4.470
     - 1.283
     - each tap's tree balances its gates; lanes back to 0.05 to 0.10 ns
       of skew; the taps' trees end 0.4 to 1.6 ns below their taps
   * - buffer trunk with one driver per arm and per tap, taps evened out
       by delay cells
     - 3.820 (seed 3: 3.943)
     - 0.538 (0.618)
     - stages of ``clkbuf_16`` take 0.45 to 0.6 ns each; the nominal delay
       of a cell undershot its effect ahead of a tap by half
   * - the same without the buffer by the pin; with a 150 um gate span;
       with ``sdlclkp_4`` for gates of over 32 registers
     - 4.255, 4.255
     - 0.561, 0.676
     - the external driver cannot drive the long wire; neither gate change
       shortened the gated branches
   * - inverter trunk, four levels of ``clkinv_16``, 19 taps
     - 3.029 (seed 3: 3.139)
     - 0.674 (0.745)
     - the taps' inputs came 0.8 ns earlier; the balance stopped with taps
       0.2 ns short
   * - builder skew bound 0.15 ns in place of 0.3
     - 3.069 (flow's estimate)
     - 0.334 (0.483 with 0.3)
     - the widest tap's own spread falls
   * - delay cells chosen by the added delay measured from the Liberty,
       give-back of late taps, nearest cell to the shortfall
     - 2.81 to 3.14 on seeds 1 to 4
     - 0.28 to 0.46
     - converges in 3 to 5 rounds
   * - the first trunk through routing (seed 1)
     - not judged
     - not judged
     - the sign-off's ``parasitics`` check failed on the 43 trunk nets:
       each net had its driving cell's name, so the SPEF's nodes of the net
       read as pins of the cell; the nets were renamed ``clknet_trunk_*``
   * - gated trees without the builder's spacing rule (seeds 1 to 4)
     - 2.81 to 3.14
     - 0.28 to 0.46
     - overflow after the tree 1,260, 1,593, 2,988 and 2,430 against
       1,503, 2,701, 2,006 and 2,089 with it: no change beyond the spread,
       so the rule stays

Four seeds
==========

``make seed-trials`` on the final trunk and floorplan::

    seed     ins ss skew ss    ins ff skew ff  clock mW overflow  repaired  setup ss   hold ff
    1         2.998   0.316     1.236   0.149     21.20      866      3924     3.001     0.104
    2         3.062   0.352     1.248   0.145     20.40     1102      4288     2.880     0.103
    3         3.036   0.394     1.251   0.183     20.90      949      1158     2.825     0.101
    4         2.867   0.275     1.216   0.152     21.10     1042      4498     2.779     0.104

The tree stage's own estimate put the latest register at 2.85 to 3.07 ns
and the skew at 0.25 to 0.33 ns, after 18 to 26 delay cells. Insertion
moves by 0.20 ns between seeds, against 1.3 ns with release 1.3's flow.
Clock power is the timer's at tt with inputs at 10%, which reads 19.5 mW on
run 23's tree (sign-off at the workload: 19.44 mW). The same trunk on the
floorplan before *The east strip* gave 643 to 4,839 tracks after the tree
on the same seeds; with it the overflow after the tree is 866 to 1,102, and
the repairs at global route raise three seeds to about 4,000.

Seed 1 of the trial before the east strip's change (commit ``b9ad6e0``
with the nets renamed) was taken on to the final layout and the sign-off's
extraction: ``core_clk`` 3.082 ns of insertion and 0.348 ns of skew at ss
(2.949 and 0.342 after the tree), 1.202 and 0.141 ns at ff, setup +3.081 ns
at ss and hold +0.087 ns at ff, no violation left by the router and no net
over the antenna limit.

Not run or unchecked
====================

These are estimates after the tree. The routed figures on the sign-off's
extraction come from the release run. Clock power at the workload was not
measured on the trials.
