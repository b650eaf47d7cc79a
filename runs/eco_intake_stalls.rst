ECO of release 1.2: lost key slots and ID 0x5043_4C02 in the top's final database
==================================================================================

Release 1.2 changes the top only. ``CNT_INTAKE_STALLS`` counts lost key slots rather than stalled
cycles, and ``ID`` reads 0x5043_4C02 (Malinau-PCL interface, sections Key link and Counters). The RTL
change is two lines, in ``eco/intake_slots_rtl.patch``: the intake's stall event is qualified by the
slot register, which is high exactly in the ready cycles, and the ID constant changes. The bench
side is in ``runs/eco_intake_stalls_bench.rst``. The frozen ``rtl/``, ``tb/``, ``model/`` and the
layout scripts stay as they were, so make still builds release 1.1's database. The slice does not
change.

How the patch is made
---------------------

``make eco-final`` runs these steps on release 1.1's final database (``flow/top_eco.mk``):

#. ``make eco-tree`` copies the sources and applies every patch in ``eco/``. Synthesis of the
   patched top uses the top's own script and settings (``build/malinau_pcl_eco/synth``).
#. Both synthesis netlists and the start database are dumped with their flat layout names
   (``flow/netlist_dump.tcl``).
#. ``scripts/eco_cones.py`` finds the registers whose next state changed. All 12,345 register,
   clock gate, macro and output pins are compared over 8,192 random patterns. The 1,011 pins of the
   two patched modules (``u_intake`` and ``u_control.u_apb``) are also proved by an SMT solver,
   because a read of ``ID`` needs the address, select, enable and several state bits at once, and
   random patterns did not hit it.
   Three next states changed.
#. For each of them the script looks for the smallest patch first: the old next state combined
   with one existing net by one gate, with the net proved by the solver. Where none exists, it
   copies the new netlist's cone down to nets that are proved equal to existing ones. All three
   changes took the one-gate form.
#. ``flow/top_functional_eco.tcl`` places each new cell into the run of fill nearest to its
   drivers and its register, so that no start cell moves. It reconnects the register pins, takes
   the wires off the nets whose pins changed and routes them. It then fills again and writes the
   database, DEF, netlist and parasitics into ``build/malinau_pcl_eco/final``.

The changed registers and their patches:

============================================ ====================================== ===========================
Register                                     Patch                                  Cells
============================================ ====================================== ===========================
``u_intake/evt_intake_stall``                old next state AND ``slot``            ``INVx1`` on ``slot``'s QN, ``AND2x2``
``u_control.u_apb/read_data[0]``             old next state AND ``_5242_``          ``AND2x2``
``u_control.u_apb/read_data[1]``             old next state OR NOT ``u_apb/_0323_`` ``INVx1``, ``OR2x2``
============================================ ====================================== ===========================

Each patch was proved equal to the new next state for every value of its inputs. ``_5242_`` is low
on every ``ID`` read that loads the read register, which clears bit 0 there, and ``_0323_`` is low
on such a read, which sets bit 1. The plan's log::

    patched modules' instances: u_control.u_apb/ u_intake/
    endpoints compared: 12345, by proof: 1011, changed: 3
    cells to add: 5, pins to attach: 3

Placement and routing
---------------------

Five cells were added, and none was removed, resized or moved. Thirteen fill cells were taken out
to make room for them, and two were put back in the remaining gaps. Eleven nets changed pins and
were routed anew. They are the five new nets (``eco1_net_0`` to ``eco1_net_4``), the three old next
state nets (``u_control.u_apb/_0322_``, ``u_control.u_apb/_0355_``, ``u_intake/_162_``), and the three nets
that gained a load (``_5242_``, ``u_control.u_apb/_0323_``, ``u_intake/_039_``). The router left no
marker. To make room it moved the wires of 212 neighbouring nets, so sign-off counts 223 nets
rerouted, of the top's 32,620. The stage takes under two minutes at four threads.

Sign-off's frozen check on the ECO'd top (``signoff/malinau_pcl_eco.toml``) against release 1.1's
final DEF::

    PASS  frozen       6 of 6 items passed
    cells_added 5 (at most 10)
    cells_moved 0 (at most 0)
    cells_resized 0 (at most 0)
    nets_rerouted 223 (at most 326)

Ports, pins, pin order, outline, placement and clock tree show no change, so the table needs no
exception. Fill is not counted by the check.

Before and after
----------------

The start is release 1.1's sign-off run (``top_full`` of run release-1.1). The ECO'd top's figures
are from the whole sign-off run of ``signoff/malinau_pcl_eco.toml``, and the changed registers' figures
from ``make eco-endpoints`` on each database's own extraction.

=========================================== ================ ================
Figure                                      release 1.1      ECO'd top
=========================================== ================ ================
Setup, worst (SS)                           +12.7 ps         +12.5 ps
Hold, worst (FF)                            +13.1 ps         +13.1 ps
Setup at ``evt_intake_stall`` (SS)          +128.7 ps        +100.9 ps
Hold at ``evt_intake_stall`` (FF)           +38.5 ps         +41.9 ps
Hold at ``read_data[1]``, ``[0]`` (FF)      +54.6, +70.6 ps  +70.5, +107.9 ps
Clock skew, latency (SS)                    31.2, 372 ps     31.1, 372 ps
Power at peak (TT)                          328.3 mW         328.3 mW
IR drop, VDD and VSS at peak                1.01%, 1.33%     1.01%, 1.33%
Placed cells                                30,393           30,398
Wire                                        611,689 um       611,887 um
=========================================== ================ ================

The worst setup path is the table write acknowledge from ``u_slice2`` into ``u_table_entry`` in
both, and it lost 0.18 ps to the moved neighbours. The read register runs on ``pclk`` at 10 ns and
keeps over 3.4 ns of setup.

Equivalence
-----------

- Sign-off's ``equiv`` proves the ECO'd netlist equal to the patched RTL's synthesis netlist: 4,729
  of 4,729 registers' next states, 67 of 67 outputs and 2,543 macro inputs. Its ``rtl`` check
  matches the netlist to the patched RTL.
- ``make equiv-eco`` runs the equivalence tool in two steps: the patched RTL against its
  synthesis netlist, then that netlist against the ECO'd final netlist, both in functional mode
  with the slices and macros as black boxes. Both steps pass. Release 1.1's final netlist against
  the patched RTL fails at ``apb_rdata[0]``. One proof from the RTL straight to a final netlist
  stayed undecided after 7 to 21 minutes, release 1.1's included, because of the 164 clock gate
  copies that layout adds. The tool's log excerpts are in ``tools/README.rst``.

What failed on the way
----------------------

- A first plan matched the two synthesis netlists by structure and found 1,986 changed registers.
  Synthesis draws the cells anew after any change of the text, in modules that the patch never
  touched too. Synthesis's reuse of an earlier run's operator choices did not keep the cells
  either. Matching by values and proof, as above, found the three.
- The cone copy of ``read_data[0]`` took 34 cells, before the one-gate search was added, because
  the new netlist builds the read multiplexer differently.
- The first ECO session read the constraints before it marked the clock tree as built, so the
  changed registers read hold misses of 51 to 118 ps that are not there, and the session added
  three delay cells. With the clock tree marked as built they have 42 to 98 ps.
- Fill taken out in a window of 2 um around each spot removed 733 fill cells. A window in the
  cell's own row left the placer without room for two cells (DPL-0036). The stage now takes the
  nearest run of fill that is wide enough.

Not run or weak
---------------

- The 212 neighbours that the router moved are counted by sign-off and not listed by name.
- The changed logic lies outside the sign-off's sampled mutants. Hand mutations of the changed
  line were caught by the ``counters`` run (``runs/eco_intake_stalls_bench.rst``).
- The equivalence tool's proof holds ``mbist_en`` at 0 and treats copies of a clock gate as
  powering up alike. Memory BIST on the final netlists covers the BIST mode.
- Timing through the macros, power and IR drop rest on the macros' typical-only abstract views and
  are estimates.
