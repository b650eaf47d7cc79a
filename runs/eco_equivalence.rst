ECO of release 1.4: equivalence of the ECO'd top with the patched RTL
=====================================================================

Release 1.4 builds its one new register, the intake's ``slot_credit``, from the spare flop
``spare_g26_c7`` of release 1.3.1's top. The flop stores ``&credit_left`` and drives only ``QN``, which
the spare AO21 ``spare_g26_c4`` combines with the lost-slot condition into the credit stall event's
next state. A spare inverter and NAND2 (``spare_g03_c0``, ``spare_g03_c2``) set bit 0 of the read
register on an ``ID`` read. The ECO keeps the name of every cell, so the final netlist holds no
instance called ``slot_credit``, and a proof that pairs registers by name has to be told which flop
stands for it (design review finding R22).

What is proved
--------------

``make equiv-eco`` proves the ECO'd final netlist equal to the patched RTL of the ECO tree in
functional mode: ``test_mode``, ``scan_en`` and ``mbist_en`` are held at 0, the scan outputs are taken
off both designs, and the four slices and 13 macros are compared at their pins. It takes two steps
through the synthesis netlist of the patched RTL, and both must pass:

========= ======================== ================================ ========================================= ========= ============ ======
Step      Golden                   Compared with                    Registers                                 Points    Result       Time
========= ======================== ================================ ========================================= ========= ============ ======
``rtl``   patched RTL              its synthesis netlist            free, the RTL from any power-up state     2,871     equivalent   6 s
``final`` synthesis netlist        ECO'd final netlist, mapped      4,730 flip-flops and 84 clock gates,      12,338    equivalent   2 s
                                                                    paired by name from the first frame
========= ======================== ================================ ========================================= ========= ============ ======

The ``final`` step's points are 67 outputs, 9,728 register inputs and 2,543 box pins. The 138 copies
of clock gates that layout made are paired with their gate, and the 55 unused spare flops are read by
nothing and so rest on no point. The whole target took 36 s on 4 threads, with the reference and
the netlist copies written.

The mapped register:

================================ ================ ====================== ================ =============
Register, as synthesis names it  Spare flop       Cell                   Stores           Output in use
================================ ================ ====================== ================ =============
``u_intake/slot_credit$_DFF_P_`` ``spare_g26_c7`` ``SDFHx1_ASAP7_75t_R`` ``&credit_left`` ``QN``
================================ ================ ====================== ================ =============

The second step's copy of the final netlist gives the spare flop the register's name from
synthesis before the proof. The flop is found as the one flip-flop in the ECO's list of used spares.
The synthesized register is a ``DFFHQNx1`` that also drives from ``QN``, so both hold the same value
and the pairing needs no inversion. With ``scan_en`` at 0 the spare's scan input, which the ECO
stitched into a ``clk`` chain, does not reach its state.

The inputs were copies of run eco-1's outputs: the final netlist (sha256 4c85f934...), its used
spare list (297d4251...) and the synthesis netlist of the patched RTL (3a286b5e...). The target has
not yet run inside ``make signoff`` from a clean checkout.

One step or two
---------------

We first tried the direct form, the patched RTL against the final netlist with the spare mapped, in one
proof. Every register name of the RTL then has a partner in the final netlist, but it stayed undecided
in each form tried:

- Register by register it stops at once, because synthesis builds the clock gates' enables anew. The
  RTL and its own synthesis netlist already differ at the clock pins of gated registers in that form,
  so only free registers can prove the RTL step.
- With free registers, from any power-up state, the search found no relation between the registers
  and gave up after 440 s. Release 1.2's attempts ended the same way after 7 to 21 minutes.
- With the synthesis netlist given to the search as one more step, it gave up after 464 s, and with
  both resets named after 805 s.

The proof therefore keeps two steps, and the second step maps the register. The ``rtl`` step covers
the RTL's ``slot_credit`` through its synthesized register, and the ``final`` step pairs that register
with ``spare_g26_c7``.

Bad inputs
----------

The target fails on both bad inputs that we gave it:

============================================== ============ ======================================== =======
Final netlist                                  ``rtl``      ``final``                                Target
============================================== ============ ======================================== =======
ECO'd, with the map left out                   pass, 5 s    undecided, unmatched registers, 2 s      FAIL
release 1.3.1's, ``spare_g26_c7`` mapped       pass, 5 s    undecided, 76 points differ, 11 s        FAIL
============================================== ============ ======================================== =======

Without the map the synthesized ``slot_credit`` has no partner, and the check stops before it compares
anything. Its diagnosis names the clock gate copies rather than the register. In release 1.3.1's
netlist the spare has its inputs tied and its output open. There the points that differ include the
data of the credit stall event (``u_intake.evt_credit_stall``) and of bit 0 of the read register
(``u_control.u_apb.read_data[0]``), which is the ``ID`` change, and the credit stall counter's parts
that the event feeds. Both runs were made by ``make equiv-eco`` with ``EQUIV_ECO_REGISTERS`` empty, or
with ``EQUIV_ECO_NETLIST`` and ``EQUIV_ECO_SPARES`` set. The log lines are in Tools, section ECO'd top.

Not covered
-----------

- Scan shift and memory BIST modes, since their inputs are held at 0. The scan shift simulation and
  memory BIST on the ECO'd netlists cover them, the new chain hop included.
- Glitches on clocks and resets. The design has two clocks, so the check of pulses is off.
- Copies of a clock gate are taken to power up alike with their gate.
- The old credit stall gates, which the ECO left in place without load, drive no compared point.
