s/^module sgl_req_info #(/module sgl_req_info_mutant #(/
/^        write_index <= bank_pointer\[AW-1:0\];$/d
s/^      if (push) begin$/      write_index <= bank_pointer[AW-1:0];\n&/
