# the bank pins are logic of registers and inputs, never of the banks' read data
proc
select -set pins w:*.u_bank.read_enable w:*.u_bank.read_gate w:*.u_bank.read_address w:*.u_bank.write_enable w:*.u_bank.write_gate w:*.u_bank.write_address w:*.u_bank.write_data
select -assert-min 56 @pins
select -assert-none @pins %ci*:-$dff w:*.u_bank.read_data %i

# the same query finds the read data behind the front's insert
select -assert-min 1 w:gold.g_sram.insert_data %ci*:-$dff w:gold.g_sram.g_bank?0?.u_bank.read_data %i
