s/^module sgl_req_info #(/module sgl_req_info_mutant #(/
s/^      if (push) begin$/      if (1'b1) begin/
