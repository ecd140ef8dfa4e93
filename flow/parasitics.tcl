# Extracted parasitics at both corners

# Annotate the loaded corners with the extracted parasitics
# Extraction in a session with two corners times them with less wire than the
# final SPEF read at each corner does, so the result is written and read back.
proc annotate_corners {name} {
  file mkdir $::flow_dir/scratch
  set spef $::flow_dir/scratch/$name.spef
  write_spef $spef
  set corners {slow fast}
  if {[info exists ::flow_corners]} {
    set corners $::flow_corners
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
