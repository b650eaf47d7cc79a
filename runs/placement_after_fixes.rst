Placement of both levels after the later fixes
==============================================

Run place-3 placed both levels again with ``make place abstract check-floorplan layout-pictures ir``
at commit a13f01f. Against run place-2 (``top_timing_fix.rst``) the RTL had three changes: the APB
slave takes no access in its own reset, the slice's address generation counts in a balanced
one-hot tree, and the slice's stacked banks stand 0.096 um apart. Timing is setup at SS with ideal
clocks, as before.

========================== ============ ============ ============ ============
Stage                      Slice WNS    Slice TNS    Top WNS      Top TNS
========================== ============ ============ ============ ============
Global placement           +21.2 ps     0            -25.7 ps     -252.5 ps
Scan stitched              +21.2 ps     0            -138.8 ps    -3,105.5 ps
Detailed placement         +26.2 ps     0            -11.5 ps     -179.9 ps
========================== ============ ============ ============ ============

Both levels stay inside the target of -42 ps, but the top has lost the margin of place-2 (+6.3 and
+36.5 ps). Its failing endpoints after detailed placement are table access and BIST controls, not
lookup paths:

================ ========= ========== ===================================================================
Unit             Failing   Worst, ps  Worst path
================ ========= ========== ===================================================================
u_control        20        -11.5      ``u_table_cdc/request_seen`` to the load enable of the held command
g_field          1         -11.0      tree wrapper's ``active_local`` to the macro's ``wd_in`` multiplexer
u_table_entry    1         -4.4       ``u_table_cdc/tbl_addr`` to the read-back register ``tbl_rdata``
================ ========= ========== ===================================================================

Each is a wide fan-out from one register: the 256-bit held command loads on the synchronised
request, and the BIST select drives all 256 data multiplexers of a tree macro. Both are to be cut
in the RTL with registered copies of the enable and select, which costs nothing on the lookup
path; that is not done yet.

================================= ============= =============
Figure                            Slice         Top
================================= ============= =============
Synthesised cells                 16,492        18,416
Placed cells, taps aside          18,230        24,234
Tap cells                         2,022         4,286
SLVT share of placed cells        1.5%          1.4%
IR estimate, worst rail           0.19%         1.32%
================================= ============= =============

The whole design places 4 x 18,230 + 24,234 = 97,154 cells without taps. The floorplan check
passes on both levels.

A first attempt at those fixes was placed once and not kept. It registered the held command's load
enable per 32-bit word, gave the BIST select one copy per 64 bits, decoded the root read-back
address in each field search, and moved each range field's key register into its field search.
Global placement rose to +28.1 ps, but detailed placement fell to -26.1 ps on one endpoint, a tree
macro's read data through a chain of wire buffers into its BIST compare, and the top grew to 20,367
synthesised cells. The next attempt has to keep the tree word's long read-back wire off the
compare's branch as well.
