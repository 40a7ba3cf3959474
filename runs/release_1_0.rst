Release run (F3)
================

Run F3 is one ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` call on a clean clone of commit
cdd6133 with an empty ``build/``. It took 56 minutes 19 seconds. It differs from run F2 only in that the sign-off command ran with
the release bars instead of writing ``runs/signoff.csv``, so its ``record`` check compared every main
figure with the file that F2 wrote. Commit cdd6133 differs from F2's commit 729c2d5 in documents, run
records, ``runs/signoff.csv`` and the hand-off check's port timing script, which ``make signoff`` does
not run. The routed DEFs of both levels came out byte for byte equal to F2's.

Verdicts::

    SIGNOFF PASS firebrat_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
    faults
    SIGNOFF PASS firebrat: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat timing: 4 summaries, 0 misses, 0 not judged
    ratio idle/full 0.095, limit 0.15, met
    ratio partial/full 0.436, limit 0.45, met
    Gated flops: 38117 of 39115 = 97.45% (limit at least 90.00%)
    SLVT cells: 5005 of 162776 = 3.07% (limit at most 28.00%)
    own checks: all passed

``record`` passed at both levels, so every figure of run F2 stands for the release. The release commit
adds only the release note to the README.

Hand-off
--------

``make handoff NUM_THREADS=4`` then ran on F3's build. It found both levels built, wrote the top's
views and collected both levels into ``build/handoff/`` in about 4 minutes. ``make handoff-check``
passed in 177 s::

    handoff: PASS

Every port figure of the Liberty views agreed with the routed netlist, timed with its SPEF and the
delivered SDC, within 2.4 ps (tile 2.3 ps at SS and 2.1 ps at FF, top 1.1 ps at SS and 0.7 ps at FF,
against 5 ps allowed). ``make handoff-check-cases`` printed ``cases: 8 of 8 broken inputs failed the
check or the constraints writer``.
