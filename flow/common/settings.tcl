# ============================================================================
# settings.tcl    Cell choices, parasitics and routing layers
# ============================================================================

set_dont_use [get_lib_cells $dont_use_cells]

source $platform_dir/setRC.tcl

set_routing_layers -signal $min_route_layer-$max_route_layer \
  -clock $min_clock_layer-$max_route_layer
