# Clock tree stage: not written yet, so the target stops here rather than pass a placed database on
source flow/setup.tcl
error "cts: the clock tree stage has no script yet; 4_cts.odb is not built"
