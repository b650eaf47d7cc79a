# METAL-ONLY ECO OF THE TOP
# The touched nets are routed below the frozen layers, M6 and up, which keep release 1.3.1's metal.
set eco_route_layers M2-M5
