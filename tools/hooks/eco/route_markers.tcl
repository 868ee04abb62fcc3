# ============================================================================
# route_markers.tcl : router's rule markers written to a file
# ============================================================================

# The file lists each marker with the nets at fault, for a later try.
detailed_route -check_only -output_drc $::route_markers_file
