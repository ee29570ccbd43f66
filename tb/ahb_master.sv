// AHB-Lite master of the ASRC testbench
`timescale 1ns/1ps
interface ahb_if (
  input logic        hclk,
  input logic [31:0] hrdata,
  input logic        hreadyout,
  input logic        hresp
);
  import asrc_tb_pins::*;

  bit protocol_error = 0;
  string protocol_message;

  function automatic void violation(string message);
    if (!protocol_error) begin
      protocol_error = 1;
      protocol_message = message;
    end
  endfunction
endinterface

package ahb_master_pkg;
  import asrc_tb_pins::*;

  // The master sets its outputs after a rising edge of hclk, and the bench
  // puts them on the pins at the falling edge. It samples the slave at the
  // falling edge, so what it reads is what the slave shows at the next
  // rising edge.
  class ahb_master;
    localparam logic [1:0] IDLE = 2'b00;
    localparam logic [1:0] NONSEQ = 2'b10;
    localparam logic [2:0] WORD = 3'b010;

    virtual ahb_if vif;
    int last_waits;
    int write_waits;
    int hang_limit = 400;

    function new(virtual ahb_if bus);
      vif = bus;
      hsel = 0;
      haddr = '0;
      htrans = IDLE;
      hwrite = 0;
      hsize = WORD;
      hwdata = '0;
    endfunction

    task cycle();
      @(posedge vif.hclk);
    endtask

    function void drive_address(bit write, logic [13:0] address, logic [2:0] size, logic [1:0] trans);
      hsel = 1;
      haddr = address;
      htrans = trans;
      hwrite = write;
      hsize = size;
    endfunction

    function void drive_idle();
      hsel = 0;
      htrans = IDLE;
      hwrite = 0;
      hsize = WORD;
    endfunction

    // waits out a data phase that begins at this rising edge; returns at the
    // falling edge before the rising edge that ends it
    task finish_data(output logic [31:0] rdata, output bit resp);
      bit first_error;
      int waits;
      waits = 0;
      first_error = 0;
      @(negedge vif.hclk);
      while (vif.hreadyout !== 1'b1) begin
        if (vif.hresp)
          first_error = 1;
        else if (first_error)
          vif.violation("hresp fell inside an ERROR response");
        waits++;
        if (waits > hang_limit) begin
          vif.violation($sformatf("transfer hangs for %0d cycles", waits));
          break;
        end
        @(negedge vif.hclk);
      end
      resp = vif.hresp;
      rdata = vif.hrdata;
      if (resp && !first_error)
        vif.violation("ERROR response without its first cycle");
      last_waits = waits;
    endtask

    task transfer(bit write, logic [13:0] address, logic [31:0] wdata, logic [2:0] size,
                  output logic [31:0] rdata, output bit resp, input bit now = 0);
      if (!now)
        @(posedge vif.hclk);
      drive_address(write, address, size, NONSEQ);
      @(posedge vif.hclk);
      drive_idle();
      hwdata = write ? wdata : 32'h0;
      finish_data(rdata, resp);
    endtask

    task write(logic [13:0] address, logic [31:0] data, output bit resp, input bit now = 0);
      logic [31:0] unused;
      transfer(1, address, data, WORD, unused, resp, now);
    endtask

    task read(logic [13:0] address, output logic [31:0] data, output bit resp, input bit now = 0);
      transfer(0, address, 32'h0, WORD, data, resp, now);
    endtask

    // a write with a read pipelined behind it, held while the write stalls
    task write_read(logic [13:0] waddress, logic [31:0] wdata, logic [13:0] raddress,
                    output bit wresp, output logic [31:0] rdata, output bit rresp, input bit now = 0);
      logic [31:0] unused;
      if (!now)
        @(posedge vif.hclk);
      drive_address(1, waddress, WORD, NONSEQ);
      @(posedge vif.hclk);
      hwdata = wdata;
      drive_address(0, raddress, WORD, NONSEQ);
      finish_data(unused, wresp);
      write_waits = last_waits;
      @(posedge vif.hclk);
      drive_idle();
      hwdata = 32'h0;
      finish_data(rdata, rresp);
    endtask

    task read_read(logic [13:0] first, logic [13:0] second, output logic [31:0] first_data,
                   output bit first_resp, output logic [31:0] second_data, output bit second_resp,
                   input bit now = 0);
      if (!now)
        @(posedge vif.hclk);
      drive_address(0, first, WORD, NONSEQ);
      @(posedge vif.hclk);
      drive_address(0, second, WORD, NONSEQ);
      finish_data(first_data, first_resp);
      @(posedge vif.hclk);
      drive_idle();
      finish_data(second_data, second_resp);
    endtask

    // IDLE or BUSY with the slave selected: a zero-wait OKAY is expected
    task idle_probe(logic [1:0] trans, logic [13:0] address, output bit good);
      @(posedge vif.hclk);
      drive_address(1, address, WORD, trans);
      @(posedge vif.hclk);
      drive_idle();
      hwdata = 32'hFFFF_FFFF;
      @(negedge vif.hclk);
      good = vif.hreadyout && !vif.hresp;
      @(negedge vif.hclk);
      good = good && vif.hreadyout && !vif.hresp;
      hwdata = 32'h0;
    endtask

    // a write whose address phase another slave's wait state holds off until
    // the master withdraws it
    task withheld_write(logic [13:0] address);
      @(posedge vif.hclk);
      hold_ready_low = 1;
      drive_address(1, address, WORD, NONSEQ);
      repeat (3) @(posedge vif.hclk);
      drive_idle();
      hold_ready_low = 0;
      @(posedge vif.hclk);
    endtask

    task unselected_write(logic [13:0] address, logic [31:0] data);
      @(posedge vif.hclk);
      drive_address(1, address, WORD, NONSEQ);
      hsel = 0;
      @(posedge vif.hclk);
      drive_idle();
      hwdata = data;
      @(posedge vif.hclk);
      hwdata = 32'h0;
    endtask
  endclass

endpackage
