Slice routing: address generation and bank spacing
==================================================

Run cts-1 (``slice_clock_tree_and_routing.rst``) left the routed slice 3.5 ps short of setup at SS
on six ``u_address/read_carry`` registers, with two M4 spacing markers where stacked banks meet.
Run cts-2 took the slice again from synthesis through detailed routing with ``make synth-slice
place-slice cts-slice groute-slice droute-slice`` after two changes, each aimed at one cause.

Causes and fixes
----------------

- The failing paths were longer than the full adder that drove six loads. Synthesis had built each
  position's running sum of set summary bits from the previous position's, a chain of about 21
  gates through positions 1 to 7, and the ``read_bank`` registers were 2 ps short too. The address
  generation now keeps the count of set bits below each position as a one-hot code, built in a
  balanced tree, and tables the bank bits and carry for every count from the pointer register in
  parallel. Each position picks its entry with an AND-OR. Registers, ports and pipeline edges are
  unchanged. A first attempt with balanced binary counts and a compare for the carry mapped onto
  more full adders (289 against 139) and lost 7 ps at placement against the kept version, so it was dropped.
- Stacked banks abutted, and the upper bank's ``rd_out[0]`` pin lies on the shared edge. The
  floorplan now reads the M4 wide-metal spacing (0.072 um) from the technology LEF and rounds it up
  to the M4 pitch, a gap of 0.096 um. A gap of 0.048 um, derived from the pin's offset alone,
  cleared the pin markers but left the two banks' obstructions 0.048 um apart, which the router
  flagged in turn.

Figures
-------

================================ ================= =================
Stage                            cts-1             cts-2
================================ ================= =================
Detailed placement, setup SS     +36.5 ps          +26.2 ps
Hold repair, setup SS / hold FF  +8.1 / +4.1 ps    +0.5 / +4.6 ps
Global route, setup SS / hold FF +1.4 / +3.9 ps    +1.1 / +3.4 ps
Global route overflow            0                 0
Detailed route, setup SS         -3.5 ps (6 ends)  +12.5 ps
Detailed route, hold FF          +2.5 ps           -1.9 ps (1 end)
Detailed route, setup / hold TT  +111.5 / +6.0 ps  +118.3 / +6.7 ps
Router markers                   2                 0
Synthesised cells                16,192            16,492
Cell area after routing          8,825 um2         8,862 um2
================================ ================= =================

No ``u_address`` path is among the ten worst at detailed placement or after routing; the worst
path at SS after routing is now in the encoder. The testbench passes all twelve runs on the new
RTL, and both the synthesised and the placed netlists are equivalent to it.

Open
----

Hold at FF after detailed routing misses by 1.9 ps on one endpoint, ``scan_in[0]`` to the scan
input of a bank read register, a shift path that the functional mode times too. Hold repair left
4.6 ps on placement wires; after routing that register is clocked at 139 ps while the port's
delay counts from the mean of 108.7 ps. Run cts-1 lost hold the same way (from +4.1 to +2.5 ps).
A hold repair after routing is the next step. The top was not placed again on this slice.
