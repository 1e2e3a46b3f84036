Top layout of revision 1.3
==========================

Revision 1.3 changes only the top (slot tokens, the merge's wait count, the
port-idle guard and the counted-fill pops, design plan "Answers after a
wait"). The top was laid out again from its scripts with ``make gds-top
THREADS=12`` and then ``make eco THREADS=12`` on a copy of release 1.2's
record build, whose bank and overflow databases are release 1.2's. A first
attempt at 8 threads was stopped: the stage stamps hold the thread count, so
it began to rebuild the bank, and the copied bank was restored.

Two versions of the merge's wait count were laid out. Version A leaves the
count as it is in a cycle that writes a configuration answer, version B
counts that cycle too. B's netlist missed setup on global routes, and A
closed as release 1.2 did:

==========================  ================  ================  ================
top, flow's own reports     release 1.2       version A         version B
==========================  ================  ================  ================
synthesized cells           22,426            22,712            22,677
setup SS, clock stage       +63.3 ps          +53.2 ps          +53.2 ps
setup SS, global routes     +28.2 ps          +25.8 ps          -63.2 ps (stop)
hold SS / FF, final         +26.8 / +6.6 ps   +22.6 / +8.3 ps
setup SS, final             +60.4 ps          +57.2 ps
==========================  ================  ================  ================

In B the clock stage ended like A, but on global routes the slow hold was
-25.7 ps before repair (A and release 1.2 +8.7 ps), one long clock wire got
a buffer on the south trunk, and hold repair then added 2,200 buffers and
moved the top's registers' clock from about 770 to 845 to 922 ps, behind
the partitions' pins. The worst paths were the spine's beat chain into bank
2 (``u_spine.east_a_beat[144]`` to ``g_bank[2].u_bank``, -63.2 ps). Version
A was rebuilt from scratch in a second copy and came out the same to the
0.1 ps, so it was kept.

Sign-off's timing checks on version A's base (``signoff run
signoff/l2p_engine.toml --only slack,clocks,electrical,crossings``) pass:
setup +60.7 ps at SS (release 1.2 +75.7), hold +19.3 ps at SS and +7.7 ps
at FF (+26.4 and +7.6). The worst setup path is now the fill port's
hold-padded input ``fill_data[36]`` to ``u_hub.u_fill_beats``, which sits 120
ps earlier on the tree than the mean arrival that the port budgets follow.
The mean core clock arrival of the top's registers rose from 645 to 752 ps
at SS (418 to 494 ps at FF), as the tree builder reached the partitions'
clock pins about 60 ps later. Register-to-register paths keep over 260 ps.

The ECO on version A's base added 457 cells (cap 1,736), resized 8 and
moved none (cap 868), with setup +57.3 ps, hold +27.4 ps at SS and +7.7 ps
at FF in its own report.
