Scan enable timed in scan_shift
===============================

The design plan ("Clocks, resets and modes") times ``scan_en`` as an input
in scan_shift, but every sign-off SDC held it by case analysis, at 0 in func
and at 1 in scan_shift. Its paths to the SE pins of the scan flops and to
the test enables of the clock gates therefore had no setup or hold check in
either stepping, and the layout constraints false-pathed their hold. We now
time ``scan_en`` in scan_shift with the scan ports' budget, 4 ns max and 0
min from the same mean-arrival reference, and func still holds it at 0.

Constraints
-----------

The bank and the overflow store give ``scan_en`` the delay of their other
inputs in scan_shift, against ``core_clk``. The top gives it the delay
against both clocks, since it reaches flops of both domains. Each pairing of
one clock's delay with the other domain's flops is cut by a false path
through the port, because under the 900 ps crossing bound a path that
starts 4 ns after the edge can never pass. The ECO constraints source these
files, and the hand-off SDCs are flattened from them, so both steppings and
the hand-off carry the budget. Each of the six scan_shift SDCs, flattened
by ``scripts/handoff_sdc.py`` as the hand-off does, gives ``scan_en`` its
input delay and holds it by no case analysis (``make handoff`` itself was
not run).

The bank and the top are laid out with ``constraints/layout_scan_enable.sdc``.
It counts ``scan_en`` from the mean clock arrival with no outside delay and
no longer false-paths its hold. Repair then sees sign-off's own hold check,
with the functional hold uncertainty of the stepping, which is also the
shift mode's. Setup at the functional period leaves the tree under 1 ns,
where shift leaves it 6 ns, so a layout that meets the first meets the
second. The overflow store is not laid out again in this release, so it
keeps ``constraints/layout_scan.sdc`` and its stage stamps are unchanged.

The first top layout with the new file failed on global routes, at -311.4
ps::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_request_fifo.g_entry[9].word[38]$_DFF_P_
              (rising edge-triggered flip-flop clocked by fab_clk)
                        0.0  973.2 v input external delay
                          900.0  900.0   max_delay
                                -311.4   slack (VIOLATED)

The core-clock delay starts at the mean arrival (973 ps), and the crossing
bound ignores only clock latency, not the input's reference. The layout
file now cuts the pairings across domains, as the sign-off SDC does.

The first top sign-off with the cut written ``-through [get_nets scan_en]``
crashed the timer (signal 11 in ``ExceptionThru::matches`` while seeding the
port's arrival, in every session of scan_shift). Through the port it runs.
The layout file still names the net, which the router read without fault.

Databases
---------

Every figure below is sign-off's timing group (``signoff run
signoff/NAME.toml --out build/so_NAME -j 4 --only timing``) on the commit
that carries these constraints, in this worktree's build folder, one run at
a time. The scan_en slacks come from ``scripts/scan_enable_slack.tcl`` on
each run's scan_shift sessions, which reads the run's own extraction and the
constraints as sign-off read them (its worst setup figure equals sign-off's
``setup_slack_scan_shift`` at every corner of the partitions).

=============  ==================================================================
level          database
=============  ==================================================================
overflow       release 1.3's layout (synthesis to GDS, views and ECO) built with
               ``make gds-overflow views-overflow eco-overflow eco-gds-overflow
               eco-views-overflow THREADS=12`` before any change, on 4 cores
               (``taskset -c 11-14``), with ``constraints/layout_scan.sdc``
bank           ``make gds-bank views-bank THREADS=4``, with the new layout file,
               and its ECO by ``make eco-bank eco-gds-bank THREADS=4``
top            ``make gds-top THREADS=4``, with the new layout file, the bank
               above and the store's views held as built (make ``-o``), and
               its ECO by ``make eco-top eco-gds-top THREADS=4`` on the ECO
               views of the bank and the store
=============  ==================================================================

The store's database is the layout of record: its ECO counts are the
integration notes' (468 cells added, 163 resized, 49 moved) and its func
figures equal runs/signoff.csv to the last digit. A later ``make gds-overflow
eco-overflow THREADS=12`` rebuilt nothing.

Results
-------

Worst scan_en slack in scan_shift, by capturing clock (ps):

=====================  ======================  ======================  ======================
level, clock           SS setup / hold         TT setup / hold         FF setup / hold
=====================  ======================  ======================  ======================
overflow, base         +5,181.6 / +78.7        +5,431.5 / +49.9        +5,568.2 / +35.6
overflow, ECO          +5,182.6 / +70.3        +5,431.5 / +44.6        +5,567.5 / +29.6
bank, base             +5,253.5 / +173.4       +5,483.3 / +115.4       +5,608.1 / +85.9
bank, ECO              +5,253.6 / +168.9       +5,484.8 / +112.1       +5,606.8 / +79.8
top core_clk, base     +5,117.8 / +78.4        +5,327.9 / +47.9        +5,432.2 / +33.1
top fab_clk, base      +5,118.6 / +246.5       +5,375.5 / +174.0       +5,516.3 / +134.9
top core_clk, ECO      +5,117.8 / +73.4        +5,328.3 / +43.3        +5,433.4 / +29.3
top fab_clk, ECO       +5,118.6 / +241.5       +5,375.6 / +169.0       +5,516.3 / +129.9
=====================  ======================  ======================  ======================

Every scan flop and clock gate of each level is reached: the store 6,209
flops and 37 gates, the bank 7,303 and 30, the top 10,084 and 118 on
core_clk and 1,343 and 18 on fab_clk. The store's existing layout meets the
budget without change, with the least margin in hold at FF (+35.6 ps base,
+29.6 ps ECO, at ``g_bank[3].u_queue.head_data[125]$_DFF_P_/SE``). Setup
has over 5 ns everywhere, so the 4 ns budget could grow.

==============================  =============  =============  =============  =============
sign-off figure                 store, record  store, now     bank, record   bank, now
==============================  =============  =============  =============  =============
setup slack                     +115.6 ps      +115.6 ps      +61.4 ps       +62.0 ps
hold slack                      +10.2 ps       +10.2 ps       +10.5 ps       +9.7 ps
timed endpoints                 26,366         32,612         30,768         38,101
exceptions                      2              1              2              1
verdict of the timing group     pass           8 passed       pass           8 passed
==============================  =============  =============  =============  =============

The store's ECO run also passed all 8 (setup +116.2 ps, hold +10.1 ps, as
recorded), and so did the bank's (setup +61.9 ps, hold +11.2 ps; release
1.3: +61.4 and +11.3). The bank's layout at 4 threads ended at 49.1%
utilization with hold cells at 1.09% of cell area (release 1.3: 49.2% and
1.10%), so the scan_en hold checks cost the bank's repair next to nothing.
Its ECO added 582 cells (cap 1,710), resized 18 and moved 1 (cap 855) of
42,774, where release 1.3's added 515, resized 4 and moved none of 42,943.

The top's timing group fails one item::

    FAIL  constrained  18 of 19 items passed, 974 s
          fail crossings/scan_shift: core_clk to fab_clk: no bound on the paths
          to u_fabric_side.answers_pending$_DFFE_PP_/SE, ... and 1359 more;
          fab_clk to core_clk: no bound on the paths to
          u_cfg_regs.answer_data[0]$_DFF_P_/SE, ... and 10200 more
    figures: setup_slack_ns=0.030524 hold_slack_ns=0.008636 timed_endpoints=60039
             exceptions=15 excepted_endpoints=35497 max_delays_ns=0.9

Sign-off wants every path between the two clocks bounded by a
set_max_delay of at most 0.9 ns, and a false path counts as no bound. A
scan_en delay of 4 ns can meet no such bound, so with a delay against each
clock the top cannot pass both this check and slack. Its slack, clocks,
exceptions, sdc, electrical, corners and parasitics items pass. Its func
setup slack is +30.5 ps (release 1.3: +60.7 ps), at ``fill_valid`` to
``u_hub.u_fill_beats.count[0]``, the same fill port input family that set
the release's figure. The top's ECO run fails the same item and passes the
rest, with setup +30.5 ps and hold +4.5 ps at FF on a request FIFO word
(release 1.3: +60.7 and +6.9). Its ECO added 407 cells (cap 1,723), resized
7 and moved 1 (cap 861) of 43,084.

The lower top margin does not come from the new layout file. A second top
at 4 threads with ``layout_scan.sdc`` (``make BUILD=build/baseline
layout_scan.top=constraints/layout_scan.sdc``, reading the same partition
views) ended worse by the flow's own final report, so the thread count is
the likelier cause. This is one layout of each kind:

==========================  ===============  ================  ================
top, flow's own reports     release 1.3      4 threads, old    4 threads, new
                            (12 threads)     layout file       layout file
==========================  ===============  ================  ================
setup SS, final             +57.2 ps         +0.6 ps           +22.3 ps
hold SS / FF, final         +22.6 / +8.3 ps  +28.0 / +8.6 ps   +26.6 / +9.0 ps
hold cells, share of area   not recorded     3.45%             3.04%
==========================  ===============  ================  ================

Not run or not checked
----------------------

* The baseline top was not signed off, since the configuration names the
  build folder's own top, so the comparison above rests on the flow's
  reports.
* The flat timing check (``make checks``) was not run. The partitions'
  timing models are written from func and carry no scan_en arcs, so the
  top's sign-off stops at the partitions' ``scan_en`` pins, and each
  partition's own sign-off takes 4 ns outside its pin. The top's tree up to
  those pins is counted by neither.
* No whole sign-off was run. The record check will see the new endpoint
  and exception counts, at the top 60,039 timed and 35,497 excepted
  endpoints against 48,476 and 808 in runs/signoff.csv, so the next record
  run must renew them.
