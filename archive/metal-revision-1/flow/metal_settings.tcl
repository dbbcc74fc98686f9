# METAL REVISION
# A change of function in the metal layers only. The changed nets route on M2 to M5, so that M6 and
# M7, with V5 and V6, stay as released, and M8, M9, V7 and V8 with them.
set metal_top_layer M5
set metal_held_layers {M6 M7 V5 V6 M8 M9 V7 V8}
