# Bank constraints plus one that names a port the bank does not have
source constraints/vmu_bank.sdc
set_false_path -from [get_ports req_priority]
