Release 1.0
===========

The release run was made in the clean checkout of the whole sign-off (runs/signoff_closure.rst), brought
to commit 6f1919b, which adds only the recorded figures in signoff.csv. Nothing was rebuilt:
``signoff run signoff/zfsq.toml --release`` (4 threads, 92 minutes) judged the layout, netlists and GDS
that ``make signoff`` had built from 595cee1. The verdict is ``SIGNOFF PASS``: 30 checks passed, and
frozen, antenna, rebuilt and levels had nothing to judge. The excerpt is in excerpts/release.txt::

    PASS  faults       7 of 7 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS zfsq: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release bars added the clock report's fault (clock nets 50 times heavier in the SPEF), which the
report caught with ``FAIL clock tree``, and the record check, which found every main figure equal to
the recorded one. The figures are those of the whole sign-off, since the layout is the same.
