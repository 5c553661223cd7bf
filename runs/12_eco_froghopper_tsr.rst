Top-level ECO stage and the rebuild from the frozen RTL
=======================================================

The top's routed layout of run 09 missed setup at SS by 4.3 ps on one crossing from
``u_bridge.request`` (``aclk``) to ``u_ring_master.command_data[29]`` (``clk``). Its worst
path ran through 13 hold buffers, while hold at FF had 102 ps to spare on the same endpoint::

    Startpoint: u_bridge.request$_DFFE_PP_ (rising edge-triggered flip-flop clocked by aclk)
    Endpoint: u_ring_master.command_data[29]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
      28.2 1400.7 v hold29876/Y (BUFx2_ASAP7_75t_R)
                   -4.3   slack (VIOLATED)

Global route's hold repair had padded these paths against estimated wires, and the padding
outlived detailed routing.

The ECO stage
-------------

``flow/froghopper_tsr/eco.tcl`` runs on the routed database (``5_2_route``) and writes
``5_3_eco``, from which fill and the final stage now start. It reads the routed parasitics at
both corners and takes every setup endpoint at SS below +20 ps. From each one's worst path it
removes hold buffers, nearest the endpoint first, as long as the worst hold path through the
buffer keeps 30 ps at FF after the FF delay already taken from that path. The merged nets lose
their wires and are routed again incrementally. When no endpoint has a buffer to spare, the
database passes on unchanged.

On the layout of run 09 (6 threads):

.. list-table::
   :header-rows: 1

   * - layout
     - setup SS, ps
     - hold SS, ps
     - hold FF, ps
     - hold buffers removed
   * - run 09, routed
     - -4.3
     - +28.4
     - +9.7
     -
   * - run 09 after the ECO
     - +5.1
     - +28.4
     - +9.7
     - 10, on 11 endpoints

The stage took 16 s, and detailed routing left no violation. The worst setup afterwards was
``u_group_7/eg_ready`` (+5.1 ps), a port path with no hold buffer.

The rebuild
-----------

The top's netlist of run 09 was synthesized at 16:29, before the RTL freeze (cebba87), whose
assertion change touched the bridge, the ring master and the ingress files. The build's source
stamps had not seen that change, because the last runs had been started with stages held back.
Once they did, the top was synthesized again from the frozen RTL, and its netlist differed
(893,204 against 893,331 bytes). The partition's flow, run again from the same stamps, gave the
same DEF and SPEF byte for byte.

The layout stages now depend on a hash of each earlier stage's result rather than on its date,
so a stage that is run again and writes the same bytes reruns nothing behind it.

The whole top flow took 3 minutes on 6 threads. On the new layout the ECO stage finds nothing
to do:

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS, ps
     - hold SS, ps
     - setup FF, ps
     - hold FF, ps
   * - clock tree
     - +13.6
     - +29.9
     - +212.9
     - +2.6
   * - global route
     - -0.1
     - +30.8
     - +247.5
     - +5.6
   * - detailed route
     - +15.3
     - +19.9
     - +254.8
     - +9.8
   * - ECO (unchanged), final
     - +14.3
     - +19.9
     - +253.7
     - +9.8

::

    eco: u_group_7/eg_ready setup 14.3 ps, 0 buffers out (), SS +0.0 ps, FF hold -0.0 ps
    eco: no endpoint below 20.0 ps has a hold buffer to spare; the layout is unchanged

The worst setup path is again ``eg7_ready`` into ``u_group_7``. The crossing from the bridge
no longer misses, so the ECO's removal on the old layout was not needed on this one. The
stage stays in the flow for the next layout.

Not checked here: the ECO's selection against the sign-off's own extraction. Its figures are
the flow's.
