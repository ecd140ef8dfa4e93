# Extracted parasitics at both corners

# Annotate both corners with the extracted parasitics
# Extraction in a session with two corners times them with less wire than the
# final SPEF read at each corner does, so the result is written and read back.
proc annotate_corners {name} {
  file mkdir $::flow_dir/scratch
  set spef $::flow_dir/scratch/$name.spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
