# Functional constraints with one exception that names no object, for the
# constraint check's failing run.
source constraints/func.sdc
set_false_path -from [get_ports no_such_port]
