Trial at 1.3 GHz
================

The trial laid out both levels at 0.769 ns with release 1.4's flow unchanged, after the fold of release 1.4's function into the sources and the new period in the constraints (commits 8c50e18 and 2457302). Scan flops, clock gates, 5% OCV and the 25 ps setup uncertainty were in from synthesis on. We first timed the placed databases with ideal clocks, and then ran the whole flow once to its final databases, since the placed view hid the two failures that mattered. Every figure below is at SS, 0.63 V, 100 C, on the flow's own extraction, from ``scripts/stage_paths.tcl`` on each level and ``scripts/flat_timing.tcl`` on the flat hierarchy (run trial20 in ``runs/runs.csv``).

Causes
------

Each failing endpoint's worst path gets a class (what starts and ends it: port, register, macro, slice) and a first cause from its figures: a launch clock later than the capture clock, wire over a third of the path, a net of 24 loads or more, hold buffers on the path, RVT cells whose LVT delay would recover the miss, a port's budget, or else the depth of its logic.

Synthesis mapped both levels mostly to RVT: 93.8% of the slice's 16,537 cells and 94.4% of the top's 18,500, with an estimated worst slack of -196 ps (slice) and -127 ps (top) on fanout wires with the synthesis derate.

Placement, ideal clocks
-----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Worst setup
     - Failing endpoints by unit, class and cause
   * - ``pcl_slice``
     - +7.0 ps
     - none
   * - ``malinau_pcl``
     - -21.2 ps
     - 1 in ``u_table_entry``, register to register, logic depth (``answer_root[1]`` to ``tbl_rdata[18]``, 9 cells, 6 of them logic, 555 ps of cells and 54 ps of wire, LVT and SLVT)

No path's logic alone came near the period: the deepest placed path of the top needed 555 ps of cell delay where 769 - 25 - 30 ps of setup leave 714 ps.

Routed, the first full pass
---------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Worst setup
     - Failing endpoints by unit, class and first cause
   * - ``pcl_slice``
     - -47.0 ps
     - 65 in ``u_input``, port to register: 48 hold buffers (-47.0), 9 port budget (-11.6), 8 fanout (-5.8)
   * - ``malinau_pcl``
     - -15.0 ps
     - 16 in ``u_merge``, port to register, hold buffers (``match_ready`` to ``match_tag`` and ``match_rule``)
   * - flat
     - -24.5 ps
     - 17 in ``u_merge``, the same paths; into a slice +61.9 ps, out of a slice +55.0 ps

No register-to-register path missed at either level or flat once the flow's repairs had run. The slice's encoder and scheduler paths, which were 15 to 19 gates of mostly RVT in release 1.3.1, met 0.769 ns after the flow's repairs. Every miss started at an input port:

- The slice's worst paths run from ``tw_valid`` and ``dsp_valid`` into the dispatch FIFO's head and entry registers. The slice's budget gave the top 450 of the 769 ps, which left 294 ps; the paths took 250 ps of cells and two hold buffers of 65 ps between them. The buffers serve a short path from ``dsp_summary[13]`` that shares the same gate::

     -47.0 u_input  port>reg  hold-buffers,port-budget  11 cells  4 logic  249.4 ps cells  5.7 ps wire  tw_valid -> u_input/u_fifo/head_data[21]$_DFF_P_/D

- The top's misses run from ``match_ready`` through two hold buffers (59 ps at SS) into the match registers. The locked budget keeps ``-min 0`` on ``match_ready``, and the hold repair ran in a session of the fast corner alone, which cannot see what a buffer costs at SS. It put both buffers on the port's own net, ahead of every path from it.

- The hierarchy's clock spread over 68.8 ps at SS against the 38 ps bound: the top's tree before its clock ECO spread 56.4 ps, and three gated groups stayed late with every buffer below their gates already SLVT.

Slice port budgets
------------------

Flat timing measures how much of the period the top takes at each slice port, counted from the slice's mean register arrival as the slice's constraints count it, and the slice's own run gives what the slice needs at the same port (``scripts/port_budgets.tcl`` and ``scripts/stage_paths.tcl`` on the trial's layout). The budget gives each side its figure and splits what is left of 744 ps (the period less the 25 ps of setup uncertainty) about evenly, rounded to 10 ps, one value for each group of ports:

.. list-table::
   :header-rows: 1

   * - Ports
     - Top's share
     - Slice's need
     - Budget before
     - Budget at 0.769 ns
     - Left to the top
     - Left to the slice
   * - ``dsp_*`` inputs
     - 335 ps
     - 306 ps
     - 450 ps
     - 380 ps
     - 45 ps
     - 58 ps
   * - ``tw_valid``
     - 311 ps
     - 341 ps
     - 450 ps
     - 360 ps
     - 49 ps
     - 43 ps
   * - ``tw_write``, ``tw_bank``, ``tw_addr``, ``tw_wdata``
     - 436 ps
     - 264 ps
     - 450 ps
     - 450 ps
     - 14 ps
     - 30 ps
   * - ``hit_ready``
     - 211 ps
     - 441 ps
     - 300 ps
     - 260 ps
     - 49 ps
     - 43 ps
   * - ``mbist_en``, ``mbist_inject``
     - 308 ps
     - 249 ps
     - 300 ps
     - 400 ps
     - 92 ps
     - 95 ps
   * - ``rst_n``
     - 275 ps
     - 325 ps
     - 400 ps
     - 350 ps
     - 75 ps
     - 69 ps
   * - ``hit_rule``, ``hit_any``, ``hit_last``
     - 216 ps
     - 237 ps
     - 400 ps
     - 360 ps
     - 144 ps
     - 147 ps
   * - ``hit_valid``, ``stat_extra``
     - 406 ps
     - 199 ps
     - 400 ps
     - 470 ps
     - 64 ps
     - 75 ps
   * - ``dsp_credit``
     - 455 ps
     - 187 ps
     - 400 ps
     - 500 ps
     - 45 ps
     - 57 ps
   * - ``tw_ack``, ``tw_rdata``
     - 530 ps
     - 223 ps
     - 400 ps
     - 500 ps
     - -30 ps
     - 21 ps
   * - ``mbist_done``, ``mbist_fail``
     - 320 ps
     - 200 ps
     - 400 ps
     - 430 ps
     - 110 ps
     - 114 ps

The table write inputs kept 450 ps, since only 44 ps was left over there. The table answers add up to 753 ps, 9 ps over, yet flat timing passed them by 55 ps, because the worst bit at the slice is not the worst bit at the top. There the slice keeps its need and 21 ps, and the top's share stays 30 ps over the budget. The flat check, not the slice's budget, judges that path.

Fixes
-----

Each fix answers a cause above; none needed the RTL or the floorplan:

- the slice's port budgets as derived above;
- hold is repaired in a session that holds SS and FF, so that a hold buffer keeps setup at SS;
- a hold miss from an input port gets delay cells in front of its own endpoint, before the timing repair runs;
- a threshold flavour policy in the route ECO of each level: cells on paths short of the setup margin go one flavour faster, flops included, and cells with slack go back towards RVT;
- the top's clock ECO takes clock gates as well as buffers, balances ``pclk`` as well as ``clk``, and levels the slices' clock pins (the closure runs settled how);
- the skew bound of 38 ps and the clock ECO's window of 32 ps (finding R25).

The closure runs that followed are in the run record Closure at 1.3 GHz.

Not checked
-----------

The trial timed functional mode at SS. Hold, the other modes and corners, power and IR were left to the closure runs.
