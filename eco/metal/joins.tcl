# Parasitics of the spliced DEF as the open tools read it, which sign-off
# extracts with, so that a tapped net left in pieces shows before sign-off
foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_DEF)
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(METAL_RCX_RULES)
write_spef $::env(METAL_SPEF)
