# laypnr's tree builder trades skew for slack unless a limit is given, so skew is bounded here
lappend tree_options -max_skew 0.25
