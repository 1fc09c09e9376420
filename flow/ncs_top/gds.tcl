source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/ncs_top/setup.tcl
set out $::env(BLOCK_BUILD)
set views $::env(VIEW_DIR)

# KLAYOUT TECHNOLOGY
# KLayout finds the LEFs relative to the DEF's folder: from elsewhere the GDS
# would lose its vias with a warning only.
set lefs [concat [list $tech_lef] [cell_lefs $vts] [list $views/$partition.lef]]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $out/6_final.lyt \
  --lef-files {*}$lefs --reference-dir $out

# STREAM
# With the layer map of the platform's technology, cells kept as instances.
# The banks come from their own GDS, whose fakerams have no layout and stay
# empty cells.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$design -rd in_def=$out/6_final.def \
  -rd in_files=[join [concat [cell_gds $vts] [list $views/6_final.gds]]] -rd seal_file= -rd out_file=$out/6_final.gds \
  -rd tech_file=$out/6_final.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# PICTURE
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python $::env(FLOW_DIR)/lib/layout_picture.py $out/6_final.gds $out/6_final.png >@ stdout 2>@ stderr
