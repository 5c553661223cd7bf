Offset entries of the clocks check
==================================

The clock schedule runs the capture registers of the partition's bus and ring inputs, and of
the top's ingress ports, ahead of their level's mean clock arrival (Froghopper-TSR plan, Clock
schedule). The sign-off's clocks check holds every register on a port path within 5% of the
period (48.8 ps) of the mean, unless a ``[[timing.offset]]`` entry lists it. Both levels listed
whole units there (``u_bus.*`` and ``u_ring.in_q*`` in the partition, ``u_ingress_0.*`` and
``u_ingress_1.*`` at the top), so any register of those units would have been excused. We
narrowed each entry to the registers that the schedule moves and ran the clocks check before
and after on the routed layouts of release 1.1, which were not rebuilt. The check ran with
``--only clocks -v -j 4``.

Moved registers
---------------

The schedule takes the registers that the bus, ring and ingress input ports reach through
combinational cells, and feeds their clock leaves from a buffer further up the tree. In the
final netlists the moved clock pins are those on the ``capture_clock_net_*`` and
``ingress_clock_net_*`` nets, which the schedule creates: 265 pins in the partition and 290 at
the top, as the tree stage's log reports.

.. list-table::
   :header-rows: 1

   * - level
     - registers on the new leaves
     - count
   * - partition
     - ``u_bus.beat_*`` (valid, sop, eop, abort, data, hash, time)
     - 172
   * - partition
     - ``u_bus.time_step``
     - 1
   * - partition
     - ``u_bus.master_time``, behind clock gates
     - 32
   * - partition
     - ``u_ring.in_q``
     - 54
   * - partition
     - clock gates ``clockgate$_374`` to ``clockgate$_379``
     - 6
   * - top, each ingress port
     - ``beat_*`` (valid, sop, eop, abort, data, index), ``count_*`` (4), ``granted``,
       ``in_packet``, ``packet_good``, ``ready``
     - 144
   * - top
     - ``u_merge.granted[1:0]``
     - 2

The 32 ``master_time`` registers are not ahead of the mean. Synthesis put them behind six clock
gates, whose enable comes from the bus, so the schedule moved the gates' own clock pins and fed
the registers' leaves from the gates' outputs, where its walk up the tree stops. In the clocks
check they arrive between 10.5 ps late and 9.4 ps early at FF, and between 13.9 ps late and
11.7 ps early at SS. The tree stage still logs "0 behind clock gates kept", because its test
for a gate looks only at the driver of each leaf. The clocks check does not count clock gates
as registers, and an entry can't name them, because a pattern that matches no register stops
the check.

At the top, ``u_merge.granted`` samples the grant that the merge derives from each port's
``sop_request``, which is combinational from the port's valid and sop. The schedule moves it
with the ingress registers, and it arrives 24.1 ps ahead at FF and 36.5 ps ahead at SS.

New entries
-----------

.. code-block:: toml

   # partition
   name = ["u_bus.beat_*", "u_bus.time_step*", "u_ring.in_q*"]

   # top
   name = ["u_ingress_*.beat_*", "u_ingress_*.count_*", "u_ingress_*.granted*", "u_ingress_*.in_packet*",
           "u_ingress_*.packet_good*", "u_ingress_*.ready*", "u_merge.granted*"]

We left the ``master_time`` registers out, since the gates keep them at the mean and the rule
can hold them. We added ``u_merge.granted``, which is clocked ahead on purpose and had been
held to the mean only because it lies outside the ingress units. Note that in this layout it
passes either way.

Coverage
--------

The check excuses the registers that an entry lists. Only those on a port path change its
result. The port registers come from the check's own audit.

.. list-table::
   :header-rows: 1

   * - level
     - listed before
     - on a port path before
     - listed after
     - on a port path after
   * - partition
     - 259, all 205 of ``u_bus`` and 54 ``u_ring.in_q``
     - 259
     - 227, the 172 ``beat_*``, ``time_step`` and 54 ``in_q``
     - 227
   * - top
     - 552, the 288 ingress capture registers and 264 event counter registers (``high``,
       ``low``, ``low_full`` of the four counters of each port)
     - 288
     - 290, the 288 ingress capture registers and ``u_merge.granted[1:0]``
     - 290

The event counters count the ``count_*`` pulses and lie on no port path, so the old top entry
excused nothing more than the capture registers in this layout, though it would have excused
any counter register that a change put on one. The partition's old entry matched no register
outside the schedule, and narrowing it puts the 32 ``master_time`` registers under the rule.

Clocks check
------------

Before, partition and top::

    PASS  clocks       10 of 10 items passed, 323 s
    pass port_skew/func/SS/clk: 0.023669 ns (at most 0.048828), u_manager.free_q[3]$_SDFF_PP1_/CLK at 0.2916, mean 0.2679; 0 of 4188 port registers over
    note: 259 listed registers are not held to the mean arrival

    PASS  clocks       16 of 16 items passed, 217 s
    pass port_skew/func/SS/clk: 0.036511 ns (at most 0.048828), u_merge.granted[0]$_SDFF_PP0_/CLK at 0.4462, mean 0.4827; 0 of 4 port registers over
    note: 552 listed registers are not held to the mean arrival

After::

    PASS  clocks       10 of 10 items passed, 294 s
    pass port_skew/func/SS/clk: 0.023669 ns (at most 0.048828), u_manager.free_q[3]$_SDFF_PP1_/CLK at 0.2916, mean 0.2679; 0 of 4220 port registers over
    note: 227 listed registers are not held to the mean arrival

    PASS  clocks       16 of 16 items passed, 216 s
    pass port_skew/func/SS/clk: 0.011343 ns (at most 0.048828), u_master_time.sample$_DFF_P_/CLK at 0.4941, mean 0.4827; 0 of 2 port registers over
    note: 290 listed registers are not held to the mean arrival

The clocks check passes at both levels, before and after, in both modes and at every corner.
The partition's worst port register is unchanged. At the top, excusing ``u_merge.granted``
leaves two ``clk`` port registers under the rule in the functional mode (``u_master_time.sample``
and ``u_core_reset.second``) and one in the shift mode, and the top's port skew figure falls
from 36.5 ps to 11.3 ps. It is not a recorded figure.

Not run
-------

- No other check ran, and neither level was signed off whole. The runs read the layouts of
  release 1.1, so the entries were not tried on a rebuild.
- We did not run the check with a moved register left out. The excused registers reach up to
  65.1 ps ahead of the mean at SS in the partition and 51.4 ps at the top in the check's own
  arrivals, so leaving ``u_bus.beat_*``, ``u_ring.in_q*`` or the ingress ``beat_*`` out would
  fail the rule, but that is read from the arrivals, not seen in a run.
- The schedule's handling of the ``master_time`` clock gates was not changed. The flow was not
  touched here.
