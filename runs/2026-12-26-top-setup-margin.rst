Top setup margin of revision 1.4
================================

The top's setup margin by sign-off fell from +55.5 ps (first record run of
revision 1.4) to +37.8 ps in the base and +26.7 ps in the ECO of the record
run "revision-1.4-layout2" (5dd597b). We read that run's paths to see where
the margin goes. Nothing was laid out again.

What was read
-------------

- Sign-off's setup report of the top, func mode at SS, base and ECO (the
  record run's build folder, ``timing/func/SS/setup.rpt``).
- Hold at FF through the same cells, with ``scripts/session_paths.tcl`` in
  OpenROAD on the base's func/FF session of that run (its database, FF
  parasitics and effective constraints)::

    SESSION=build/signoff/l2p_engine/timing/func/FF DELAY=min \
      THROUGH=hold13936/Y openroad -exit scripts/session_paths.tcl

  and the same with ``TO='u_hub.east_data[47]$_DFF_P_/D'``. The script
  fails on a pin that matches nothing (``THROUGH=nosuch/Y``: "no pin
  matches", exit 1).

Base
----

The core clock's worst paths end at the hub's fill registers:

======================================================  =================  ==================================
path (func, SS)                                         slack              hold cells on it
======================================================  =================  ==================================
``fill_valid`` to ``u_hub.u_fill_beats.empty``          +37.8 ps           hold13936 (HB3xp67), 75 ps
``u_fill_beats.read_index`` to ``u_hub.east_data[47]``  +38.2 ps           HB3xp67, HB2xp67, HB1xp67: 170 ps
same start to ``east_data[64]``, ``[100]``, ``[9]``     +38.7 to +41.4 ps
======================================================  =================  ==================================

- ``fill_valid`` enters with its 375 ps budget from the reference pin
  (``u_spine.east_a_beat[45]``, clocked at 717 ps at SS), and the fill
  buffer's ``empty`` register is clocked at 615 ps. The port's net carries
  hold13936; hold through it at FF is +50 ps at worst (``count[0]``), of
  which the buffer gives 30 ps.
- ``east_data`` sits behind the hub's east clock gate. At FF the fill
  buffer's words are clocked at 380 ps and ``east_data[47]`` at 460 ps, so
  the short path from a word (OA332, INV) needs hold delay. The three hold
  buffers at its D pin give 60 ps at FF and leave +70 ps of hold; at SS
  they lie on the read index's long path as well (seven buffers and two
  inverters of its fanout, then the same OA332 and INV).

ECO
---

The ECO's worst path (+26.7 ps) runs from ``u_spine.east_a_beat[115]``
across the strip into bank 2's ``in_data[115]``, through eleven buffers.
One of them, ``load_slew28659``, is not in the base netlist: the ECO's
transition repair added it. The fill paths above keep +37.9 and +38.2 ps.

Not done
--------

No layout was run to win the margin back. The hold repair at the hub's
fill registers leaves more hold at FF than sign-off asks for (+50 and +70
ps against 0), and a layout that keeps it nearer the need there, or clocks
``east_data`` nearer the fill buffer, would give part of it back. The
first record run's paths were not compared.
