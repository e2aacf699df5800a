set_dont_use [get_lib_cells {sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_antennanp sg13g2_dfrbp_2}]
set_dont_touch [get_nets -of_objects [get_pins {*first_stage/Q}]]

# layers
# TopMetal2 belongs to the chip. Metal1 holds the cell pins and rails and is left to pin access. Clock nets stay
# on Metal4 and Metal5, as the tree was estimated.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5

# Metal2 and Metal3 carry most pin access under the dense logic, and the detailed router spends most of its time
# there when they are filled, so global routing plans on about a third of Metal2's tracks and half of Metal3's.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
