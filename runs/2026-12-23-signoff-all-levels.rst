Sign-off of every level on the derived outline
==============================================

All three levels were built from a clean state of commit 1c6b3e7 (the RTL
frozen at f349173) and signed off in full, one run at a time, each with
``--record``: the bank, then the overflow store, then the top, which reads
the partitions' GDS, abstracts and timing views. The runs read a clean
checkout of the commit, so no file in work could enter them. Excerpts of the
three reports are in ``runs/signoff/``, written by
``scripts/signoff_excerpt.py``.

=============================  =================  ==================  ==================
figure                         bank               overflow store      top
=============================  =================  ==================  ==================
verdict                        SIGNOFF PASS       SIGNOFF OPEN        SIGNOFF OPEN
setup SS, func                 +37.0 ps           +115.6 ps           +3.2 ps
hold SS / FF, func             +19.2 / +7.8 ps    +24.5 / +10.2 ps    +21.6 / +3.8 ps
static IR drop, VDD            0.17% (1.0%)       0.17% (1.0%)        0.91% (1.5%)
power on the workload (TT)     39.7 mW            34.9 mW             201.9 mW (engine)
coverage, lines / branches     98.0% / 98.3%      99.4% / 99.0%       98.8% / 98.7%
mutants, all / control         26/30, 17/20       25/30, 20/20        25/30, 19/20
cells by sign-off's count      34,863             14,033              22,197 own
run time, 8 threads            832 s              467 s               1,942 s
=============================  =================  ==================  ==================

The first full run of the top (at 60e3bb7) had failed on three checks
besides mutants, each mended before these runs:

* ``electrical``: ``2 ports meet logic with no buffer or pad between:
  core_rst_n, fab_rst_n``. The route stage now puts a buffer on each reset
  port after detailed routing (runs/2026-12-23-derived-outline.rst, run N).
* ``crossings``: an entry for ``scan_shift``, which the check no longer
  searches, matched nothing, and the FIFO pointer synchronizers' stages are
  cleared by the reset handshake (``logic between stage 1 ... and ... stage2
  takes u_reset_ctrl.answer[1]``). The entry is gone, and the clearing
  registers are listed under ``gated_by``.
* ``levels``: ``no run of its own has judged this GDS``, because the
  partitions' GDS had been streamed again after their own sign-off. The
  three runs here read one build, in this order.

The overflow store's earlier run (at ca276e9) had failed gatesim from one
random start, which commit f349173 mended (see the design plan, "RTL
freeze").

Not run or open
---------------

* Mutants stay short at the top and in the overflow store; each survivor's
  reason is in ``signoff/pending``.
* The top is OPEN on its own mutants and, through its levels check, on the
  overflow store's open mutants. Every other check of the three levels
  passes.
* The top's worst setup path at sign-off is a func-mode port path,
  scan_in[1] into bank 0's scan_in[1] (+3.2 ps). Its worst hold at FF is
  +3.8 ps inside an outbox.
* The top's configuration was run with patience = 3 once, to let the
  proofs of its survivors finish. No survivor was proved equivalent, and
  the setting was taken out again.
* The deck ran DRC on a sample of windows (261 of 1,305 at the top), as the
  command does by default.
