Flat clock skew of the release-1 hierarchy
==========================================

The top's clock skew was measured on the top's own layout with each slice as a block. For a slice
the measurement took the arrival at its clock pin and added the minimum and maximum clock tree path
of the slice's timing view (160 to 210 ps at SS). The minimum of that view is the slice's bank
clock, which is placed about 30 ps ahead of the slice's registers to give the read data its time.
The banks were therefore counted as registers of the top, and the top's figure was 116.2 ps at SS.

Method
------

The flat timing session (``make flat-timing``) links the top's final netlist with one copy of the
slice's final netlist for each slice and reads the top's parasitics and the slice's parasitics for
each copy, one corner in each session. In every mode it takes the late rising arrival at every
register clock pin of the hierarchy and lists the top, each slice and the banks of both levels
apart. The spread of all registers is checked against the clock tree's skew aim of 40 ps in the
top's closure settings. Setup and hold stay at SS and FF in the same sessions, and skew is also
measured at TT. The slice's own skew is still measured on its own layout (``make clock-skew``).

Results
-------

The figures below are from the release-1 sign-off outputs of both levels, for clk in the
functional mode. The shift and BIST modes give the same arrivals. The banks rest on abstract SRAM
models, so their arrivals are estimates.

=============================== ============== ==============
Figure, ps                      SS             FF
=============================== ============== ==============
Top registers (4,179)           374.3..429.5   203.4..245.4
Top registers, mean             393.9          221.8
Slice 0 registers (4,298 each)  386.9..405.2   221.6..240.8
Slice 0 registers, mean         395.1          229.0
Slice 0 clock entry             185.1          106.6
Slice 1 registers               379.7..398.0   215.8..234.9
Slice 1 registers, mean         387.9          223.2
Slice 1 clock entry             178.3          101.0
Slice 2 registers               355.2..373.5   196.7..215.8
Slice 2 registers, mean         363.3          204.0
Slice 2 clock entry             154.2          82.1
Slice 3 registers               355.5..373.8   196.9..216.1
Slice 3 registers, mean         363.6          204.3
Slice 3 clock entry             154.6          82.4
Banks of both levels            278.8..374.3   159.6..223.6
Register skew, view method      116.2          65.5
Register skew, flat             74.3           48.7
=============================== ============== ==============

The clock entry is the arrival at the first buffer of the slice's tree.

At TT the flat register skew is 58.3 ps (84.3 ps by the view method). pclk reaches only top
registers and spreads by 23.5 ps at SS, within the aim. Each slice's registers spread by 18.3 to
19.2 ps, as in the slice's own run.

The clk skew of the hierarchy still fails the 40 ps aim at every corner. The top's own registers
alone spread by 55.1 ps at SS, and slices 2 and 3 are fed about 30 ps earlier than slices 0 and 1.
The earliest top registers at SS are the key registers of the intake
(``u_intake/key[*]``, 374.3 ps, under the clock gate ``u_intake/u_key_gate``), the table crossing
data registers (``u_control.u_table_cdc/g_data[6]``, 377.4 ps, under its gate) and the tag FIFO
pointer (``u_tag_fifo/write_pointer[2]``, 377.4 ps, on the plain tree). The latest are the root
registers of field 1's search (``g_field[1].u_search/g_root[2].value[*]``, 429.5 ps, under the gate
``g_field[1].u_search/g_root[2].u_gate``) and the record read registers
(``u_record_read/g_field[0]``, 425.7 ps, under its gate). At FF a plain tree leaf of field 2's
search (``clkbuf_leaf_63_clk``, 242.3 ps) is also among the latest.

BIST enable into slice 2
------------------------

The worst flat setup path runs from the BIST enable synchroniser
(``u_control.u_bist/u_enable_sync``) to ``u_slice2/u_mbist/running`` in the functional and BIST
modes.

============================== ============ ============ ============ ============
Figure, ps                     Flat SS      Top SS       Flat FF      Top FF
============================== ============ ============ ============ ============
Launch clock arrival           394.7        394.7        227.2        227.2
Capture clock arrival          306.2        (pin 154.0)  175.4        (pin 81.8)
Data at the slice's port       877.1        879.0        459.8        461.4
Slack                          2.4          not timed    409.1        not timed
============================== ============ ============ ============ ============

The flat figure at the port is taken at the output of the top's last buffer before it.

The slice's constraints hold ``mbist_en`` by case analysis in every mode, so the slice's timing
view carries no check on that pin, and the top's own run ends the path there without a required
time. The top's worst setup slack of 12.7 ps at SS in its own run is a different path. The flat
run is the only check of this path. At SS the enable reaches slice 2 about 516 ps after the mean
clock of the slice's registers, where the slice's port budget allows the top 300 ps.

Unchecked
---------

- Whether every net of the linked hierarchy was annotated by the parasitics was not checked.
- The flat skew counts every register alike and does not look at which registers exchange data.
