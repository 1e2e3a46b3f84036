Release candidate ddb6af6: failed the release bars
===================================================

This candidate for release 1.0 failed the release bars and was not
released. After the clean sign-off of both steppings
(``runs/2026-12-23-signoff-both-steppings.rst``), ``signoff run
signoff/NAME.toml -j 8 --release`` ran on each configuration, one at a
time, on the same build folder and checkout, whose recorded figures are
those committed at ddb6af6. Its log was read for each verdict below.

=====================  ===================  ==============================
configuration          verdict              what failed
=====================  ===================  ==============================
l2p_bank               SIGNOFF PASS         nothing (record 16 of 16)
l2p_overflow           SIGNOFF FAIL         mutants: 25 of 30 (83.3%,
                                            at least 85%)
l2p_engine             SIGNOFF FAIL         levels: the overflow store's
                                            report says FAIL; every own
                                            check of the top passed
l2p_bank_eco           SIGNOFF PASS         nothing
l2p_overflow_eco       SIGNOFF FAIL         mutants: 25 of 30, as above
l2p_engine_eco         SIGNOFF FAIL         levels only, on the overflow
                                            store's ECO verdict
=====================  ===================  ==============================

Cause
-----

At a release the sign-off command counts only the bench of the whole
engine for mutants, not the overflow store's own bench
(``[[extra_bench]]``, which counts at every other run and brings the
store to 29 of 30). The engine bench leaves these survivors in the store:

* 13 and 20, the line that the store echoes on an answer (the access line,
  a spill queue's head line). No bank reads the echo, so no output of the
  engine changes.
* 19 and 29, a spill queue's credit count above 8. Inside the engine an
  outbox passes a bank at most two spill credits per destination and a
  queue holds at most 3 beats, so the count never exceeds 3.
* 4, a spill queue entry's clock gate held open in reset; an entry is read
  only after it is written.

Three attempts were made to catch them at a release: a link monitor bound
inside the engine bench (refused by the design check, which bars a bench
from reaching inside the design), a directed engine run that fills a spill
queue (unreachable, as above), and the store's own bench (counts except at
a release). The item stays open with its best figure, 25 of 30 (83.3%)
at a release and 29 of 30 (96.7%) at sign-off. It cannot stand in the
pending list: a row under which nothing fails must be removed, and at the
sign-off runs nothing fails.
