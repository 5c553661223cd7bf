Equivalence of release 2.0's and 2.1's top with test_mode free
=============================================================

Both top-level configurations held ``test_mode`` low in the equivalence checks, beside
``scan_en``, with the reason that scan chains are stitched after global placement. Stitching
rewires ``scan_en``, ``scan_in`` and ``scan_out`` only. ``test_mode`` is RTL: it selects the raw
reset in each ``reset_sync``, so with it held the netlist's behaviour at ``test_mode`` = 1 was
never proved. Both configurations now hold ``scan_en`` alone.

Release 2.1 was built again from a fresh clone of commit f009de6 (tag ``v2.1``) with the two
configurations changed that way, by ``make eco eco-src`` and ``make views-service_group``, and
the sign-off ran ``--only equiv,rtl,structure,crossings`` on each:

::

    froghopper_tsr (release 2.0's top)
    PASS  structure    7 of 7 items passed, 26 s
    PASS  equiv        6 of 6 items passed, 28 s
            note: compared only with scan_en = 0
    PASS  rtl          6 of 6 items passed, 30 s
            note: compared only with scan_en = 0
    PASS  crossings    3 of 3 items passed, 41 s

    froghopper_tsr_eco (release 2.1's top with the ECO'd groups)
    PASS  structure    7 of 7 items passed, 32 s
    PASS  equiv        6 of 6 items passed, 34 s
    PASS  rtl          6 of 6 items passed, 36 s
    PASS  crossings    3 of 3 items passed, 49 s

The proofs pass without the hold, so it was not needed: the final netlist equals the RTL with
``test_mode`` free in both releases. The other checks of those configurations were not run again,
since nothing else changed for them. Release 2.2's top is proved the same way in its own
sign-off. The testbench now also runs with ``test_mode`` high (``reset_bypass``).

.. list-table::
   :header-rows: 1

   * - configuration
     - held in equivalence before
     - held now
     - equiv, rtl
   * - ``froghopper_tsr`` (2.0)
     - ``scan_en`` = 0, ``test_mode`` = 0
     - ``scan_en`` = 0
     - pass, pass
   * - ``froghopper_tsr_eco`` (2.1)
     - ``scan_en`` = 0, ``test_mode`` = 0
     - ``scan_en`` = 0
     - pass, pass
