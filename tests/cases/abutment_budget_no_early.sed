# The fast model keeps only its late arcs, with no early groups
/sdf_cond : /d
