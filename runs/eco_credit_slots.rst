ECO of release 1.4: lost credit slots and ID 0x5043_4C03 on the top's spare cells
================================================================================

Release 1.4 changes what ``CNT_CREDIT_STALLS`` counts and sets ``ID`` to 0x5043_4C03 (Malinau-PCL
interface, section Counters) in metal only, on release 1.3.1's routed top. The RTL change is
``eco/credit_slots_rtl.patch``: a register ``slot_credit`` in the intake keeps the credit state that
``key_ready``'s register reads, the credit stall event becomes the lost-slot event qualified by its
complement, and the ID constant changes. The bench side is in ``runs/eco_credit_slots_bench.rst``.
The frozen sources and flow stay as they are, so make builds release 1.3.1's top first and the ECO
works on its final database (``make eco-final``, Malinau-PCL specification, section Metal-only ECO of
release 1.4).

The figures below are from run eco-1: the ECO stage at commit 1ff474b on the build of release 1.3.1
that run confirm-1.3.1 made (final DEFs identical to run release-1.3.1's), the sign-off command on
``signoff/malinau_pcl_eco.toml`` and ``make checks-eco``, ``make bist-final-eco`` and ``make
diagnosis-functional-hold`` on its outputs at commit a51e422. Run release-1.4 repeated all of it from a
clean checkout at commit 4641f22 (``runs/release_1_4.rst``), with the same plan and a final DEF and
netlist identical to eco-1's, and gave the same sign-off and check figures.

The stage
---------

#. ``flow/spare_eco_arrivals.tcl`` reads every ``clk`` register's and spare flop's clock arrival on
   release 1.3.1's extraction, one corner a session.
#. ``scripts/spare_eco_plan.py`` finds the nets and cells on release 1.3.1's final netlist and DEF
   and writes the connections. It stops before any edit if a choice fails.
#. ``flow/spare_eco_edit.tcl`` makes the connections in the final database, lifting ``dont_touch``
   from the spares and tie nets it edits for the edit alone, and takes the wire off the touched nets.
#. ``flow/spare_eco_paths.tcl`` times the new paths at SS and FF in ``func`` and ``shift``, on the
   held nets' extraction with the touched nets estimated from placement. At FF it stops the stage if
   a new path holds less than the 7 ps scan hold margin.
#. ``flow/spare_eco_route.tcl`` opens the edited database in a scratch session, makes every other
   net special, so that the router keeps its wire as fixed metal, and routes the touched nets on M2
   to M5. ``scripts/def_splice.py`` copies their routes into the edited DEF and fails if any held
   net was routed differently in the scratch session or a touched net reaches above M5.
#. ``flow/spare_eco_final.tcl`` reads the spliced DEF, checks the wiring and the router's rules,
   and writes the database, DEF, netlist, SPEF of each corner and the list of used spares
   (``build/malinau_pcl_eco/final/used_spares.txt``). The GDS is merged as for the top.

The plan's log::

    credit state: u_intake/_158_ (every slice has credit, read by u_intake/key_ready$_SDFF_PP0_)
    lost slot: u_intake/_164_ (next state of u_intake/evt_intake_stall$_SDFF_PP0_)
    old credit stall: u_intake/_166_ (next state of u_intake/evt_credit_stall$_SDFF_PP0_, left unloaded)
    register window at SS: 412.31 to 445.32 ps, 4179 registers
    spare flop spare_g26_c7: 27.4 um from u_intake/evt_credit_stall$_SDFF_PP0_, arrival SS 423.42, TT 304.79, FF 240.03 ps, inside the window
    scan hop: u_control.u_counters/part[127]$_SDFF_PP0_ (240.19 ps) to u_control.u_counters/part[190]$_SDFF_PP0_ (238.72 ps) at FF, net u_control.u_counters/_0320_, 0.5 um of added wire, around spare_g26_c7 (240.03 ps)
    scan enable: net262, whose load u_control.u_counters/g_held[3].value[46]$_DFF_P_ is 1.1 um away
    ID read select: u_control.u_apb/_0312_, low on a read of ID that loads
    ID gates: spare_g03_c0 and spare_g03_c2, 12.5 um from u_control.u_apb/read_data[0]$_SDFF_PP0_
    plan: 15 connections, 13 touched nets, 4 spare cells

The credit state is the only net in both next-state cones that reads exactly the 16 credit
registers and the key stage flag, and the plan checks it against ``&credit_left`` on 256 random
states. The ``ID`` select is the net that, held low, sets every read data bit that ``ID`` has at 1 and
clears every other on 64 random values of all other inputs. Both choices are then proved by the
equivalence checks below.

Cells used
----------

================= =========== ====================================================================
Spare cell        Cell        Connections
================= =========== ====================================================================
``spare_g26_c7``  ``SDFHx1``  ``D`` credit state, ``SE`` ``net262`` (``scan_en``), ``SI`` from
                              ``part[127]``, ``QN`` to ``spare_g26_c4/A2`` and ``part[190]/SI``
``spare_g26_c4``  ``AO21x1``  ``A1`` lost slot, ``A2`` shortage, ``B`` on ``spare_g26_low``, ``Y``
                              to ``evt_credit_stall/D``
``spare_g03_c0``  ``INVx1``   ``A`` old next state of ``read_data[0]``, ``Y`` to the NAND2
``spare_g03_c2``  ``NAND2x1`` ``A`` ``ID`` read select, ``B`` from the inverter, ``Y`` to
                              ``read_data[0]/D``
================= =========== ====================================================================

Touched nets
------------

From the splice report. Every one held wire on M1 to M4 only in release 1.3.1 (the plan lists each),
and M1 is reached only at the pins::

    held nets: 25921, routed differently in the scratch session: 0
    touched net spare_g26_low: 15 pins, layers M1 M2 M3, vias VIA12 VIA23, 3.01 um
    touched net u_intake/_158_: 4 pins, layers M1 M2 M3 M4 M5, vias VIA12 VIA23 VIA34 VIA45, 30.69 um
    touched net net262: 18 pins, layers M1 M2 M3 M4, vias VIA12 VIA23 VIA34, 14.71 um
    touched net u_control.u_counters/_0320_: 4 pins, layers M1 M2 M3 M4, vias VIA12 VIA23 VIA34, 2.92 um
    touched net eco_credit_short: 3 pins, layers M1 M2 M3, vias VIA12 VIA23, 3.53 um
    touched net u_intake/_164_: 3 pins, layers M1 M2 M3 M4 M5, vias VIA12 VIA23 VIA34 VIA45, 31.36 um
    touched net eco_credit_stall: 2 pins, layers M1 M2 M3 M4 M5, vias VIA12 VIA23 VIA34 VIA45, 28.92 um
    touched net u_intake/_166_: 1 pins, layers none, vias none, 0.00 um
    touched net spare_g03_low: 17 pins, layers M1 M2 M3 M4, vias VIA12 VIA23 VIA34, 3.47 um
    touched net u_control.u_apb/_0359_: 2 pins, layers M1 M2 M3 M4 M5, vias VIA12 VIA23 VIA34 VIA45, 19.27 um
    touched net eco_id_read_low: 2 pins, layers M1 M2 M3, vias VIA12 VIA23, 1.39 um
    touched net u_control.u_apb/_0312_: 10 pins, layers M1 M2 M3 M4 M5, vias VIA12 VIA23 VIA34 VIA45, 37.68 um
    touched net eco_id_bit0: 2 pins, layers M1 M2 M3 M4 M5, vias VIA12 VIA23 VIA34 VIA45, 12.97 um

The thirteen nets are the four new ones, the seven whose pins changed and the two groups' tie
nets. ``u_intake/_166_``, the old event's next state, keeps only its driver. The router left no
marker, and the final session's wiring and rule checks found none. The goal of ``nets_rerouted`` in
``signoff/malinau_pcl_eco.toml`` is this count, 13.

.. image:: malinau_pcl_eco_nets.png

The touched nets alone over the cells: left the ``ID`` gates (group ``spare_g03``) and the read
register, right the credit flop and AO21 (group ``spare_g26``) and the intake. The whole ECO'd die is
``runs/malinau_pcl_eco_routed.png`` (``make eco-picture``).

Frozen
------

Sign-off's frozen check against release 1.3.1's final top, which make rebuilds::

    PASS  frozen       15 of 15 items passed
    ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes
    layer/M6, M7, M8, M9, V5, V6, V7, V8: 0 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0 each)
    nets_rerouted 13 (at most 13)

The check names the layers M6 to M9 and V5 to V8, as the kit's LEF does.

New paths before and after routing
----------------------------------

Slack in ps from ``make eco-paths``; before routing the held nets carry release 1.3.1's extraction
and the touched nets a placement estimate, after it the ECO's own extraction. ``SE`` of the flop is
not timed: ``scan_en`` is a static input in every mode's constraints.

============================================== ======== ======== ======== ======== =========== ===========
Path (to)                                      SS setup SS setup FF hold  FF hold  FF hold     FF hold
                                               before   after    before   after    shift bef.  shift aft.
============================================== ======== ======== ======== ======== =========== ===========
decision to flop (``spare_g26_c7/D``)          +320.7   +307.3   +43.4    +44.6    +43.4       +44.6
flop to event (``evt_credit_stall/D``)         +30.4    +20.5    +52.3    +54.1    +52.3       +54.1
scan hop in (``part[127]`` to ``spare/SI``)    +676.5   +673.4   +25.3    +26.4    +25.3       +26.4
scan hop out (``spare`` to ``part[190]/SI``)   +680.1   +677.2   +24.7    +25.8    +24.7       +25.8
``ID`` read (``read_data[0]/D``, ``pclk``)     +3966.3  +3933.4  +60.6    +68.7    +60.6       +68.7
============================================== ======== ======== ======== ======== =========== ===========

The setup of the event register is taken from ``key_valid``'s port budget through the lost-slot
condition and the AO21, 27 um away in group ``spare_g26`` and back; that path is now the top's worst
at SS (+20.5 ps here, +38.5 ps in sign-off, which reads the port budget against the registers' mean
arrival). Both scan hops hold 25.8 to 26.4 ps at FF in ``shift``, against the 7 ps margin, since the
flop's arrival lies between its neighbours'.

Before and after
----------------

``top`` is sign-off of the top in run confirm-1.3.1 (identical layout to release-1.3.1) and of the
ECO'd top in run eco-1; ``flat`` is ``make checks`` and ``make checks-eco``.

=============================================== =============== ===============
Figure                                          release 1.3.1   ECO'd top
=============================================== =============== ===============
Setup at SS, top (every mode)                   +75.3 ps        +38.5 ps
Setup at SS, flat                               +18.7 ps        +18.7 ps
Hold at FF, top, each mode                      +14.4 ps        +14.4 ps
Hold at SS and TT, top                          +25.7, +21.3 ps +23.4, +22.0 ps
Hold at FF, flat                                +11.9 ps        +11.9 ps
Hold at FF, top's functional endpoints alone    +15.05 ps       +16.12 ps
Clock skew of the hierarchy, SS / TT / FF       33.5 / 29.9 /   33.5 / 29.7 /
                                                32.3 ps         32.2 ps
Top sinks of ``clk`` in the skew                4,179           4,180
Power at the workload                           327.03 mW       327.03 mW
IR drop of both levels at 1.25 times peak       1.63%, 2.04%    1.63%, 2.04%
SLVT share, top / chip                          6.5% / 2.1%     6.5% / 2.1%
Placed cells, top                               23,958          23,958
Signal wire, top                                549,698 um      549,841 um
=============================================== =============== ===============

Equivalence
-----------

Sign-off's ``equiv`` proves the ECO'd netlist equal to the synthesis of the patched RTL, and its
``rtl`` check matches it to the patched RTL, both with the spare flop standing for ``slot_credit``
(6 of 6 items each). The project's own proof with the register mapped is in
``runs/eco_equivalence.rst``.

Checks and BIST on the ECO'd hierarchy
--------------------------------------

``make checks-eco`` passes every check with the used spare list read: layout targets and SLVT share,
clock skew and slew, flat timing and skew, the four-state run after both resets, IR sum and maps, the
scan shift through all nine top chains and both slice chains on the ECO's netlist, and the chain
check on the final DEFs. The used flop is element 64 of chain 5::

    malinau_pcl: 4 used spares listed in build/malinau_pcl_eco/final/used_spares.txt
    malinau_pcl: 276 spare cells (spare_*), 55 of them scan flops, off the chains
    malinau_pcl: used spare spare_g26_c7 is element 64 of chain 5
    chain 5  length 2670  expected 2670  direct  PASS

``make bist-final-eco``: 44 runs, 0 failed, memory BIST passes on the ECO'd netlists.
``make bad-inputs`` shows the scan and chain checks failing on a used spare left off its chain and
the skew, scan and layout checks failing on a listed spare still on its tie cell.

Attempts
--------

One layout attempt reached sign-off, and its first sign-off passed every check but ``record``, which
the release run's ``--record`` renews. On the way:

- The first edit stopped at ``ODB-0372``: the tie nets are ``dont_touch``. The edit now lifts it on the
  cells and nets it edits and sets it again after.
- The first plan took 13 minutes, looking each credit register up by pattern inside its random
  trials. The registers are now found once, and the plan takes 26 s.
- The first table of the new paths took the design's worst path from an unsorted search and named a
  recovery check at +560 ps. It now sorts by slack.

Not run or weak
---------------

- The window is taken over the top's registers, which lie inside the hierarchy's, so the flop cannot
  widen the flat skew; the slices' registers are not read by the stage (as in release 1.3.1's clock
  ECO), and the flat check confirms the skew at 33.5 ps.
- The placement estimate of the touched nets before routing is read beside release 1.3.1's extraction
  of every other net. The tie nets of the two groups carry no parasitics in that session, which
  matters to no path.
- The ECO's setup path from ``key_valid`` is now the top's worst at SS; it stays above release 1.2's
  +12.5 ps.
