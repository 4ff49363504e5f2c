# laypnr options that the layout stages pass on, sourced by flow/setup.tcl

# laypnr's tree builder spends skew on data paths unless -max_skew bounds
# it, which would move port registers off the mean arrival. A slew aim of
# 50 ps at SS keeps the register clock pins well under the 60 ps that
# sign-off allows at the typical corner.
set clock_tree_options {-max_slew 50 -max_skew 25 -no_inverters}

# laypnr's own design-rule check of a routed block, as its router counts
# violations, for stages that change cells on a routed database
proc check_routed_block {report_file} {
    drt::check_drc -output_file $report_file
}
