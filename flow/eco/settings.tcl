# ddc_top ECO settings

source flow/top/settings.tcl

# Start and patch
set start_db [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "build/ddc_top/8_route.odb"}]
set cones_file $build_dir/cones.tcl
set eco_prefix eco

# Netlist
# Synthesis maps the new registers to plain flops, and each takes its scan twin here.
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set sequential_masters {sg13g2_dfrbp* sg13g2_sdfrbp* sg13g2_dllrq* sg13g2_slgcp* RM_* ddc_tuner}
set max_fanout 8
set delay_masters {sg13g2_dlygate*}

# Placement
set fill_masters [concat $decap_cells $filler_cells]
set centroid_passes 12
set centroid_net_limit 40
set new_fill_prefix ECO_FILLER_

# Scan
# Eight new flops join each of the eight top segments, next to the segment flop nearest to them.
set eco_scan_groups 8
# Extraction puts about 0.25 fF on a um of a long link, against a 300 fF limit at the flop's
# output, so a buffer drives at most 400 um of it.
set scan_link_length 400.0
set scan_link_buffer sg13g2_buf_2
