# Routing stage: not written yet, so the target stops here rather than pass a clock tree database on
source flow/setup.tcl
error "route: the routing stage has no script yet; 5_route.odb is not built"
