# Global routing capacity

# Leave more of M6 and M7 to the router
# The grid's straps already take about a quarter of the tracks on M6 and
# M7, and every east-west wire across the macro band must use M6, since the
# macros block M2 and M4. These layers get a smaller cut than the stock 0.25.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
