`verilator_config

// The bank is verilated once as its own block and used five times, which halves the build
hier_block -module "llc_bank"
