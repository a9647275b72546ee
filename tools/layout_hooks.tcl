# laypnr's own options behind the layout scripts' OpenROAD commands. The
# scripts source this file where LAYOUT_HOOKS names it (tools.mk) and run
# without it in OpenROAD.

# laypnr's tree builder spends skew on setup unless -max_skew bounds it.
# OpenROAD's builder balances the tree and takes no bound.
proc clock_tree_bounds {max_skew} {
    list -max_skew $max_skew
}

# laypnr's repairs also buffer the nets into and over hardened blocks against
# the pull of switching neighbours, which no limit of the specification asks
# for and sign-off's timing does not model. On the top's global routes that
# added 26,319 buffers and overflowed the router. OpenROAD has no such
# repair.
proc noise_repairs_off {} {
    set_signoff_parts -noise_cures 0
}
