# FLAVOUR ECO AFTER ROUTING
# Flat timing of the hierarchy in run rc31-4 found two misses that the top's own sign-off passes:
# - match_ready to u_merge/match_hit was 0.9 ps short at SS, through two BUFx2 that the route ECO's
#   hold session had put in front of the register. The second takes SLVT: about 9 ps faster at SS,
#   and 3 ps less hold at FF, where the endpoint had 21.6 ps on the flow's extraction.
# - u_record_read/g_field[0].value[15], the top's earliest register at FF (262.4 ps), lay 40.2 ps
#   before the latest slice register, against 40 ps. Its leaf buffer takes RVT: 4.2 ps later at FF
#   and 12.5 ps at SS, inside the SS window, with at least 30 ps of setup and hold on its paths.
set final_flavours {
  hold24561 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL
  clkbuf_leaf_1_u_record_read_g_field_0__u_gate_u_icg_gclk16 BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R
}
