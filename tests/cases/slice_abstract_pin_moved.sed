# The slice's rst_n pin moved 0.144 um up its edge (one M4 track pair), for
# flow/bootes_agu/slice_abstract.tcl, which must refuse the abstract.
/^  PIN rst_n$/,/^  END rst_n$/ s/^\( *RECT  *[0-9.]*\) 124\.944 \([0-9.]*\) 124\.968 ;/\1 125.088 \2 125.112 ;/
