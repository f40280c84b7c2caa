# ID reads metal revision 1
# Bit 0 of the read data takes one more term, serving & select_id & ~write.
# In the base, _28466_/Y is select_id (address == 0), shown equal by a SAT
# query on the routed netlist, and the write and serving registers give
# their complements on QN. The read data register holds its value through
# the old D term while serving is low, so the new term is ORed in front of D.
id_select_n = NAND2 _28466_/Y u_registers.write$_DFFE_PP_/QN
id_term     = NOR2 u_registers.serving$_SDFF_PP0_/QN id_select_n
data0_low   = NOR2 u_registers.access_read_data[0]$_DFFE_PP_/D id_term
data0       = INV data0_low
connect u_registers.access_read_data[0]$_DFFE_PP_/D data0
