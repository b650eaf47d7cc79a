Closure of the 4K part: clock skew and slew
===========================================

The trial of ``malinau_pcl_4k`` (run record Trial of the 4K part) met setup and hold flat across the hierarchy, but the registers of the hierarchy spread over 44.0, 47.4 and 52.8 ps at SS, TT and FF against the bound of 40 ps, and sign-off's electrical check found six pins up to 3.3 ps over the slew limit of 320 ps at SS. These runs take the 4K top from its clock tree stage to the final database again, with the slice and the 2K part unchanged. Each was judged by ``signoff run signoff/malinau_pcl_4k.toml --only timing,layout`` and by ``make flat-timing-top4k`` on that run and the slice's whole run ``slice_full``. The runs are trial4k-4 to trial4k-7 in ``runs/runs.csv``, at commits 46da928, d754e30, ab6dc02 and a0110de of the flow. Every tool ran on 4 threads beside a release-candidate run of the whole project.

Where the spread came from
--------------------------

Flat timing of trial4k-3 with sign-off's parasitics, ``clk`` in ``func``, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top's registers
     - Slices' registers
     - Slice clock pins, sign-off's extraction
     - Slice clock pins, the flow's extraction
   * - SS
     - 452.6 to 488.5
     - 462.7 to 496.6
     - 253.9 to 267.1
     - 254.6 to 257.7
   * - TT
     - 336.7 to 362.1
     - 355.3 to 384.2
     - 201.2 to 213.0
     - not read
   * - FF
     - 267.9 to 291.7
     - 289.6 to 320.7
     - 167.6 to 181.9
     - 164.5 to 171.5

The spread ran from the top's earliest registers (record field registers under gate copies at SS, the tag FIFO at FF) to the outer south slices' latest, and two causes set it.

- A slice's clock path from the root holds 40 to 60 ps of wire at sign-off: 11 ps from the root to a trunk buffer, 22 to 48 ps along a trunk's 136 um branch to a pair buffer, and 3 ps to the pin. Wire delay is the same at SS and FF, and the branch reached the pair buffers with a slew of 80 to 150 ps at both corners. The pin arrival fell by 1.5 times from SS to FF, the top's registers by 1.7 and the slices' own insertion by 1.7, so the slices' latest registers, 8 ps after the top's latest at SS, came 29 ps after it at FF. The clock ECO aimed the pins at SS alone and did not see this.
- The south trunk ran beside signal wires for most of its length. Coupling made up 46 of its 67 fF, and sign-off's extraction puts a segment's coupling at one end: 16.5 fF sat at the far end of a 1,059 ohm segment, and the wire to the outer south pair read 47.8 ps at SS where the flow's extraction read 36.0 ps. The outer south pins came 11 to 12 ps later against the others than in the flow.

Fixes
-----

- The trunk and pair nets of the slice tree keep twice the layers' spacing on M4 to M7. On a copy of the trial's routed database the rerouted nets came out clean, and the south trunk buffer's load fell from 67.8 to 48.9 fF.
- The clock ECO aims every slice at SS and FF in one session. A slice's registers are its pin arrival plus the view's longest insertion under the late derate, back over its own spread (20.6 ps at SS, 16.8 ps at FF). Its cost at a corner is the span of its registers and the top's together, and flavour steps on the trunk and pair buffers and then on each pin buffer are kept while they lower the larger of the two costs.
- Two other changes were tried and left out. A buffer halfway along each trunk branch could not stand where it was meant to, since the channels between the slice columns have no rows and the outer branches' buffers were placed at the spine's edge. Wider wires (0.16 um) on the trunks broke the rule that M7's wide wires be plain rectangles and loaded the trunk and root buffers more than they took off the wire.

The tree stage left the slices' lead as in the trial (two delay buffers ahead of the top's tree). The clock ECO of trial4k-4 took the four pair buffers to RVT, the pin buffers of u_slice2, u_slice3, u_slice6 and u_slice7 to SLVT and the other four to RVT:

::

    clock eco: u_slice0, SS pin 222.6 to 242.0 ps, registers 451.4 to 472.0 against the top's 450.0 to 486.7;
      FF pin 145.6 to 153.7 ps, registers 276.8 to 293.6 against the top's 268.2 to 291.5, span with the top at most 36.7 ps
    clock eco: u_slice6, SS pin 231.5 to 242.9 ps, registers 452.3 to 472.9 against the top's 450.0 to 486.7;
      FF pin 153.2 to 158.7 ps, registers 281.9 to 298.7 against the top's 268.2 to 291.5, span with the top at most 36.7 ps

Results
-------

Flat timing and skew of the hierarchy, with sign-off's parasitics of each run:

.. list-table::
   :header-rows: 1

   * - Figure
     - trial4k-3
     - trial4k-4
     - trial4k-7
   * - skew of the hierarchy at SS, TT, FF (bound 40 ps)
     - 44.0, 47.4, 52.8 ps
     - 37.4, 35.1, 36.6 ps
     - 37.4, 35.1, 36.6 ps
   * - top's registers at SS, TT, FF
     - 35.9, 25.4, 23.8 ps
     - 36.2, 25.9, 26.5 ps
     - 36.2, 25.9, 26.5 ps
   * - slice clock pins at SS, TT, FF
     - 13.2, 11.8, 14.3 ps
     - 7.9, 5.1, 4.8 ps
     - 7.9, 5.1, 4.8 ps
   * - flat setup at SS, hold at FF
     - +24.6, +12.7 ps
     - +25.2, +13.7 ps
     - +25.2, +13.7 ps
   * - sign-off's setup at SS, hold at FF, top alone
     - +22.4, +12.7 ps
     - +25.4, +13.7 ps
     - +25.4, +13.7 ps
   * - sign-off's slew at SS
     - 6 pins, up to 323.3 ps
     - 2 pins, 361.2 and 352.1 ps
     - 1 pin, 322.2 ps
   * - router markers after the route ECO
     - 0
     - 0
     - 0
   * - sign-off run
     - ``top4k_trial``
     - ``top4k_skew4``
     - ``top4k_skew``

The skew passes in every mode at every corner from trial4k-4 on. Against the budget of the specification (section Clock tree and skew budget), the slice pins take 7.9 ps at SS, over their 6 ps share, and the top's registers start 8.4 ps before the slices' earliest, over their 6 ps on that side, but end 1.2 ps before the slices' latest, so the sum stays within the bound. At SS the top's own registers set most of it: the record field gate copies of two registers each start at 446.2 ps, already RVT, and the latest slice register (u_slice4) ends at 483.6 ps. At FF the slices sit in the late part of the top's window, as aimed. Sign-off's extraction reads the slice pins 3 to 7 ps later than the flow's, and the top's registers up to 4 ps earlier, which the 40 ps bound still covers. The figures are the same in the shift and BIST modes, and ``pclk`` spreads over 14.2 to 16.4 ps. Sign-off's own checks of the top's port registers and clock slew pass at every corner (12.5 ps against 41.7 ps at SS, 45.7 ps against 60 ps at TT).

Slew
----

The route ECO sizes the drivers of nets over 272 ps at SS, and in the trial six pins stayed over the Liberty limit at sign-off: two scan flops (``SDFHx1`` has no stronger cell that the repairs may use), an APB input wired 190 um to its first buffer, and a buffer driving 218 um of wire, 124 um of it on M3. In trial4k-4 the route ECO took the scan flop ``g_field[2].u_search/tree_addr[0]`` to ``SDFHx2`` and moved two buffers that ended slow wires from the north slices to the middle of those wires, and no scan flop, port or buffer-ended wire failed at sign-off. Two other nets failed instead, both at the crowded centre of the spine, where the router had taken them over the top of the tree macro of field 1, up to the spine's edge at 388 um:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Span
     - Routed
     - Slew at sign-off, SS
   * - ``g_field[0].u_search/u_tree/_0114_``
     - ``AO21x2``, RVT
     - 14 um
     - 132 um
     - 361.2 ps at ``load_slew15701/A``
   * - ``u_table_entry/_1812_``
     - ``AO32x2``, LVT
     - 63 um
     - 173 um
     - 352.1 ps at ``_3790_/C``

Neither gate has a larger size.

- trial4k-5 gave such drivers faster flavours and a ``BUFx6f`` halfway along each net that stayed over the aim (three buffers). The route ECO's first route left 5 markers over the record macro of field 1, and its round of rerouting took off the wires of every net on the cells and the macro near them, 1,005 nets, and left 41. The run was stopped in its second round.
- trial4k-6 took off only the nets that the markers name and those of standard cells near them (609 nets), and routed clean. But the rerouted wires left a search path of field 1 (``key2_high[3]`` to ``tree_addr[1]``) 12.2 ps short of setup at SS at the end of the route ECO, and no repair follows that reroute.
- trial4k-7 adds no cell. Its route ECO routes as trial4k-4's did, and at the end of the slow corner's session, on that session's own extraction and after the flavour recovery, the drivers still over 272 ps take faster flavours, which move no cell and no wire.

In trial4k-7 eight drivers took faster flavours at the end of the session, among them:

::

    slew: g_field\[0\].u_search/u_tree/_0114_ at 382.7 ps, g_field\[0\].u_search/u_tree/_0616_ from AO21x2_ASAP7_75t_R
      to AO21x2_ASAP7_75t_SL, 325.1 ps
    slew: u_table_entry/_1812_ at 369.5 ps, u_table_entry/_3789_ from AO32x2_ASAP7_75t_L to AO32x2_ASAP7_75t_SL, 337.6 ps
    slew: u_table_entry/_1794_ at 314.8 ps, u_table_entry/_3771_ from AO32x2_ASAP7_75t_R to AO32x2_ASAP7_75t_L, 266.6 ps

The clock ECO and the route ECO's changes and routes came out as in trial4k-4, and the skew, setup and hold figures with them. Sign-off passed every group it ran but the electrical one, which found one pin over the limit:

::

    fail slew/func/SS: 1 pins over; worst u_table_entry/_3790_/C 0.3222 ns (at most 0.32)

That is the net ``u_table_entry/_1812_``, whose driver is now of the largest size and the fastest flavour. Only its wire is left, and buffers added there in the route ECO have cost router markers (trial4k-3, trial4k-5) or setup (trial4k-6).

The 2K part and the slice
-------------------------

The clock tree stage, the clock ECO and the route ECO are shared with the 2K part. The slice tree's spacing and the ECO's aim at several corners come from settings that only the 4K part has, and the 2K route ECO leaves no driver over the aim after its sizing and meets no router marker, so none of its new steps acts there. After the last change ``make top-final`` ran the 2K part's tree stage, clock ECO and both sessions of its route ECO again (73 s). Each wrote a database equal byte for byte to release 2.0's (run release-2.0), so every later stage stayed up to date, and the final DEF, netlist, parasitics and database are release 2.0's. The GDS is equal apart from its dates. The slice's stages read none of the changed files and stayed up to date.

Not run or left open
--------------------

- One pin over the slew limit at SS, ``u_table_entry/_3790_/C`` at 322.2 ps against 320 ps in sign-off run ``top4k_skew``, on a net that the router takes round the field-1 tree macro (63 um of span, 173 um of wire). A fix needs a shorter route there, or fewer wires crossing the band between the field trees and records at the spine's centre.
- Sign-off ran the timing and layout groups only. DRC, LVS, the function and logic groups and the other groups of a whole run were not run.
- The project's other checks (``make checks``) were not run on these layouts, only flat timing. The tree stage's reports of the slice pins (``cts_slices_SS.rpt``, ``cts_slices_FF.rpt``) were written but give the placement's estimate.
- The skew leaves 2.6 ps at SS, 4.9 ps at TT and 3.4 ps at FF. At SS the top's own registers take 36.2 ps of it.

Run times
---------

On 4 threads beside the release-candidate run: the 4K top from the tree stage to the GDS took 10 minutes in trial4k-7 (detailed routing 5 minutes), sign-off's timing and layout groups 19 minutes, and flat timing at three corners 2 minutes.
