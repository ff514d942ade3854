# the context macro pins are registers or logic of registers, never of an input
proc
select -set pins w:u_prefetch.context_write_enable w:u_prefetch.context_write_address w:u_prefetch.context_write_data w:u_prefetch.context_read_enable w:u_prefetch.context_read_address
select -assert-min 5 @pins
select -assert-none @pins %ci*:-$dff i:* %i

# the same query finds the input behind the intake's push
select -assert-min 1 w:u_intake.push %ci*:-$dff i:wqe_valid %i
