`timescale 1ns / 1ps

module sgl_apb_master
  import sgl_tb_pkg::*;
(
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  // results of the last access
  int unsigned waits = 0;
  bit aborted = 0;
  bit busy = 0;

  initial begin
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // call right after a rising edge of apb_clk, so that the setup phase is the next cycle
  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] data,
                        output bit [31:0] read_data, output bit error);
    wait (!busy);
    busy = 1;
    aborted = 0;
    waits = 0;
    read_data = '0;
    error = 0;
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? data : 32'(random32());
    @(posedge apb_clk);
    apb_penable <= 1;
    forever begin
      @(posedge apb_clk);
      if (apb_rst_n !== 1'b1) begin
        aborted = 1;
        break;
      end
      if (apb_pready === 1'b1)
        break;
      if ($isunknown(apb_pready))
        fail($sformatf("apb_pready unknown during an access to %03h", address));
      waits++;
      if (waits > 400) begin
        fail($sformatf("apb access to %03h never ends", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (!aborted && ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata))))
      fail($sformatf("apb access to %03h ends with unknown data or pslverr", address));
    apb_psel <= 0;
    apb_penable <= 0;
    busy = 0;
  endtask

  // the pins of a read, set at the next edge whatever pready does, for accesses that a reset meets
  task automatic drive(input bit select, input bit enable, input bit [11:0] address);
    apb_psel <= select;
    apb_penable <= enable;
    apb_pwrite <= 0;
    apb_paddr <= address;
  endtask

  task automatic read(input bit [11:0] address, output bit [31:0] data, output bit error);
    access(0, address, '0, data, error);
  endtask

  task automatic write(input bit [11:0] address, input bit [31:0] data, output bit error);
    bit [31:0] unused;
    access(1, address, data, unused, error);
  endtask

  // a read that must end without error and match under a mask
  task automatic expect_read(input bit [11:0] address, input bit [31:0] expected,
                             input bit [31:0] mask, input string what);
    bit [31:0] data;
    bit error;
    read(address, data, error);
    if (aborted)
      fail($sformatf("%s: read of %03h cut by an apb reset", what, address));
    else if (error)
      fail($sformatf("%s: read of %03h ends with apb_pslverr", what, address));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address,
                     data, expected, mask));
  endtask

  task automatic expect_write(input bit [11:0] address, input bit [31:0] data, input string what);
    bit error;
    write(address, data, error);
    if (aborted)
      fail($sformatf("%s: write of %03h cut by an apb reset", what, address));
    else if (error)
      fail($sformatf("%s: write of %03h ends with apb_pslverr", what, address));
  endtask

endmodule
