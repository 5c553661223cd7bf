The top's clock tree in release 2.0
===================================

Release 2.0's top delivers ``clk`` to its own registers at 332.6 ps at FF against 298.9 ps in
release 1.1, and ``aclk``, which is matched to them, at 339.5 against 286.8 ps. The top's hold
buffers rose from 1,432 to 1,891 with it. We rebuilt the top's tree stage on scratch copies of
both releases' placed tops and partition views, one thing varied at a time, to find what moved
the tree. No flow file was changed. Release 2.1's top layout stays release 2.0's.

Cause
-----

The tree builder balances the top's registers against each group's ``clk`` pin plus the
partition view's latest register. How hard it balances depends on the layout it is given. In
release 1.1 it stopped at a tree skew of 53.3 ps by its own report, with leaves of about 20 registers
on ``BUFx8`` and ``BUFx12`` and 167 buffers, and left the groups 3 to 32 ps late at FF. In
release 2.0 it reached 26.3 ps, with leaves of about 11 registers on ``BUFx4`` (229 of 244
leaves) and 289 buffers. The extra stage of small leaves and the closer balance to the groups
make the top's registers 15.3 ps later at the tree stage and 33.8 ps later on the final
extraction. ``aclk`` follows ``clk`` by design.

Two changes in the database that the tree is built on each bring on the tight tree:

- The partition's abstract moved ``clk`` on the group's west edge from y = 111.84 um to
  y = 47.42 um, so every group pin sits 64.4 um further south. On release 1.1's own placement,
  this pin alone gives the release 2.0 tree (s11): 289.3 ps at the tree stage against 271.2 ps,
  350.3 ps on the final extraction, and 2,093 hold buffers.
- Release 2.0's placement of the top also gives it on its own. With release 1.1's pin put back,
  the mean stays at 288.1 ps (s13).

The views' timing (the partition's insertion, 153.5 against 163.0 ps at FF, and its clock tree
paths) moves the mean by 4 ps at most, and the top's spare cells by 0.2 ps. Neither is the cause.

Both trees are built with a skew limit of 30 ps, set in the tree builder's hook. The builder
keeps back 48 ps (release 1.1) and 54 ps (release 2.0) for what routing may add, which is
already over that limit, and it reports that a limit of about 57 and 63 ps would leave room. In release 1.1 the builder passed the tree at 53 ps. In
release 2.0 it met the limit by building deeper, and that costs latency.

Scratch runs
------------

Each run rebuilt the top's tree stage (``flow/froghopper_tsr/cts.tcl`` as committed) from a
copy of a release's ``3_place.odb`` and ``service_group/views``, with 4 threads. "r29" is
release 2.0's build. "rel12" is the build folder of release 1.2, whose top and partition views
are release 1.1's layout (release 1.2's ECO lies apart from them). Figures are from the tree
stage's database, timed at FF with propagated clocks on the placement estimate. The mean and
skew count every clk register of the top, spare flops and ingress registers included, midway
between early and late arrival. "Groups" is the mean of each group's pin arrival plus the
partition's insertion. The partition's abstract is held in the placed database, so swapping
the views swaps only their timing. The pin runs read the placed top again from its DEF.

.. list-table:: tree stage (4_cts), FF
   :header-rows: 1

   * - run
     - placement / views / varied
     - clk mean / skew
     - aclk mean
     - groups
     - clk buffers, depth, leaf fanout
   * - s1_r29
     - r29 / r29 / none
     - 286.6 / 54.1 ps
     - 299.7 ps
     - 291.4 ps
     - 320, 12 to 15, 11.0
   * - s2_rel12
     - rel12 / rel12 / none
     - 271.3 / 41.8 ps
     - 284.8 ps
     - 286.2 ps
     - 191, 13 to 14, 20.0
   * - s3_r29_place_rel12_views
     - r29 / rel12 timing views
     - 282.7 / 57.5 ps
     - 300.1 ps
     - 295.5 ps
     - 310, 11 to 14, 11.0
   * - s4_rel12_place_r29_views
     - rel12 / r29 timing views
     - 267.1 / 43.0 ps
     - 270.1 ps
     - 277.8 ps
     - 191, 13 to 14, 20.0
   * - s5_r29_no_spares
     - r29 / r29 / all 400 spare cells removed
     - 286.4 / 54.1 ps
     - 300.2 ps
     - 291.4 ps
     - 320, 12 to 15, 10.0
   * - s12_rel12_def_control
     - rel12 read again from its DEF, own pin
     - 271.2 / 41.6 ps
     - 283.8 ps
     - 286.2 ps
     - 191, 13 to 14, 20.0
   * - s11_rel12_r29_pin
     - rel12 from its DEF, r29's clk pin
     - 289.3 / 39.8 ps
     - 298.3 ps
     - 298.7 ps
     - 178, 11 to 15, 24.0
   * - s14_r29_def_control
     - r29 read again from its DEF, own pin
     - 286.6 / 54.0 ps
     - 299.7 ps
     - 291.4 ps
     - 320, 12 to 15, 11.0
   * - s13_r29_rel12_pin
     - r29 from its DEF, rel12's clk pin
     - 288.1 / 54.0 ps
     - 300.2 ps
     - 292.0 ps
     - 309, 12 to 14, 11.0
   * - s6_r29_skew60
     - r29 / r29 / skew limit 60 ps
     - 266.8 / 55.8 ps
     - 281.7 ps
     - 278.6 ps
     - 193, 10 to 13, 20.0
   * - s9_rel12_skew60
     - rel12 / rel12 / skew limit 60 ps
     - 291.2 / 65.0 ps
     - 294.8 ps
     - 310.3 ps
     - 194, 12 to 15, 20.0
   * - s7_r29_cluster25
     - r29 / r29 / ``-sink_clustering_size 25``
     - 295.2 / 58.9 ps
     - 314.3 ps
     - 298.2 ps
     - 197, 12 to 15, 20.0
   * - s10_r29_no_x4
     - r29 / r29 / no ``BUFx4`` in the tree
     - 296.6 / 53.4 ps
     - 312.7 ps
     - 301.7 ps
     - 169, 11 to 14, 26.0
   * - s8_r29_no_insertion
     - r29 / r29 / sinks' insertion delays ignored
     - 176.0 / 45.3 ps
     - 191.1 ps
     - 326.4 ps
     - 165, 7 to 8, 20.0

Buffers and depth count the whole clk network from the port, including the group balance and
ingress leaves added after the tree. s1 and s2 match the releases' tree stage logs to the
buffer. Reading the placed top again from its DEF changes nothing (s12 and s14). The releases'
own tree stage databases, measured the same way, give the same figures as s1 and s2.

Four runs went on through the flow's later stages to the final database (1 minute each).
Their final figures are on the flow's extraction, and the hold buffers were counted on the final
netlist by ``scripts/hold_buffers.py``.

.. list-table:: final stage (6_final), FF unless noted
   :header-rows: 1

   * - run
     - clk mean / skew
     - aclk mean
     - setup SS / hold FF
     - hold buffers
     - ingress / bridge and ring master / scan / egress / port inputs / other
   * - release 2.0 (archive)
     - 332.7 / 67.1 ps
     - 339.5 ps
     - +89.5 / +10.3 ps
     - 1,891
     - 786 / 381 / 166 / 0 / 62 / 496
   * - s1_r29
     - 332.7 / 67.1 ps
     - 339.5 ps
     - +89.5 / +10.3 ps
     - 1,891
     - 786 / 381 / 166 / 0 / 62 / 496
   * - release 1.1 (archive)
     - 298.9 / 54.9 ps
     - 286.7 ps
     -
     - 1,432
     - 527 / 220 / 331 / 17 / 56 / 281
   * - s2_rel12 (today's flow)
     - 298.9 / 54.9 ps
     - 286.7 ps
     - +53.1 / +10.9 ps
     - 1,531
     - 527 / 220 / 331 / 17 / 56 / 380
   * - s11_rel12_r29_pin
     - 350.3 / 42.6 ps
     - 354.8 ps
     - +5.7 / +9.9 ps
     - 2,093
     - 924 / 382 / 355 / 28 / 92 / 312
   * - s6_r29_skew60
     - 313.6 / 56.6 ps
     - 307.8 ps
     - +115.4 / +10.0 ps
     - 1,762
     - 456 / 275 / 356 / 144 / 38 / 493

s2 runs release 1.1's placement through today's later stages. Its 99 extra buffers are all in
the class "other", which holds the buffers that today's ECO stage adds to give the groups'
outputs 20 ps of hold in place of 10. We did not list them one by one.

Planned fix
-----------

For the next full layout of the top, we plan to raise the tree's skew limit in the tree
builder's hook from 30 to 60 ps, which is just under the 63 ps that the builder reports would
leave room. On release 2.0's placement (s6) this makes the registers 19.1 ps earlier on the final
extraction (313.6 ps) and ``aclk`` 31.7 ps earlier (307.8 ps). Setup improves from +89.5 to
+115.4 ps, and hold at FF stays at the 10 ps margin. The top then needs 129 fewer hold buffers
(1,762). The ingress class drops by 330 and the bridge and ring master class by 106, but scan
gains 190 and the groups' egress outputs gain 144, because the groups now come out up to 15 ps
later than the top's registers.

The gain depends on the placement. On release 1.1's placement the same limit made the tree
20 ps later (s9), because the builder then spends the skew on timing. The next layout's tree
stage must therefore be compared with and without the change before the change is kept. The
expected gain is about 19 ps on the mean and 130 hold buffers, not the full 34 ps. Moving the
partition's ``clk`` pin back north is not enough alone (s13). Three other changes did not help
and are not planned: the larger clusters of s7 and s10 made the tree later, and
ignoring the groups' insertion delay (s8) leaves the groups 150 ps late.

Not run or not checked
----------------------

- The runs were not signed off, and DRC, routing overflow and flat timing were not checked.
  The final figures are on the flow's extraction only.
- Only s1, s2, s6 and s11 went past the tree stage. s9, the other run of the planned limit, did
  not.
- The partition was not rebuilt. We did not find why its pin placement moved ``clk``, and we
  did not try a partition with the pin back in place.
- Why the builder builds deep in one layout and stops at 53 ps of skew in another was not
  traced inside the builder. The runs show only which inputs change its choice.
- Release 1.1's hold buffer classes are run 29's figures. Its egress class (17) is the rest of
  its total, since no final netlist of release 1.1 was counted here.

How the runs were made
----------------------

The scripts are in ``runs/31_top_clock_tree/``. Run them from the checkout, with ``build``
pointing at a scratch folder. ``scratch.sh NAME PLACEMENT VIEWS`` copies a release's placed top
and partition views into ``build/NAME``. It then runs the flow's tree stage through
``probe.mk`` (``probe-tree``), and ``measure.tcl`` prints the figures above. Further arguments
go to make. ``PROBE_OPTIONS`` adds options to the tree builder through ``tree_options.tcl``
(each run's options and the builder's log lines are kept with the tools' log excerpts), and
``PROBE_DROP_SPARES=1`` takes the spare cells out first. With ``PIN_FROM`` set to a release
folder, ``move_pin.py`` puts that release's ``clk`` pin into the scratch LEF, and
``from_def.tcl`` reads the placed top again from its DEF on that LEF. ``probe-rest`` runs the
later stages to the final database. ``pins.tcl`` and ``leaves.tcl`` print the groups' pin places
and the leaf drivers. Run s1 was made with::

    runs/31_top_clock_tree/scratch.sh s1_r29 /var/cache/froghopper/r29 /var/cache/froghopper/r29
    make -f Makefile -f runs/31_top_clock_tree/probe.mk BUILD=build/s1_r29 NUM_CORES=4 probe-rest
    make -f Makefile -f runs/31_top_clock_tree/probe.mk BUILD=build/s1_r29 NUM_CORES=4 \
        PROBE_STAGE=6_final PROBE_SPEF=build/s1_r29/froghopper_tsr/6_final.spef probe-measure

s5 had ``PROBE_DROP_SPARES=1`` in the environment, and s11 to s14 ``PIN_FROM``.
