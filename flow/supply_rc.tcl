# Supply mesh resistance

# Give the mesh layers the resistance of the extraction rules, because the
# platform leaves M8 and M9 without one and the drop analysis stops on that.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
