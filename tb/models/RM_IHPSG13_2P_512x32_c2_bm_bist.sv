`timescale 1ns/1ps

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  reg [31:0] memory [0:511];
  reg [31:0] read_data_a;
  reg [31:0] read_data_b;

  // stuck-at fault from +fault=<instance>:<address>:<bit>:<value>[:A|:B]
  // without a port the cell is stuck, with one only that port's read path
  bit        fault_on = 0;
  bit [1:0]  fault_ports = 0;
  int        fault_address = 0;
  int        fault_bit = 0;
  bit        fault_value = 0;

  function automatic int parse_number(string text);
    if (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X"))
      return text.substr(2, text.len() - 1).atohex();
    return text.atoi();
  endfunction

  initial begin
    string spec;
    string path;
    string specs[$];
    string fields[$];
    int start;

    for (int i = 0; i < 512; i++)
      memory[i] = $urandom;
    read_data_a = $urandom;
    read_data_b = $urandom;

    if ($value$plusargs("fault=%s", spec)) begin
      // faults of several macros are separated by commas
      start = 0;
      for (int i = 0; i <= spec.len(); i++) begin
        if (i == spec.len() || spec[i] == ",") begin
          specs.push_back(spec.substr(start, i - 1));
          start = i + 1;
        end
      end
      path = $sformatf("%m");
      foreach (specs[s]) begin
        if (fault_on)
          break;
        fields.delete();
        start = 0;
        for (int i = 0; i <= specs[s].len(); i++) begin
          if (i == specs[s].len() || specs[s][i] == ":") begin
            fields.push_back(specs[s].substr(start, i - 1));
            start = i + 1;
          end
        end
        if (fields.size() >= 4 && fields[0].len() > 0) begin
          for (int i = 0; i + fields[0].len() <= path.len(); i++) begin
            if (path.substr(i, i + fields[0].len() - 1) == fields[0])
              fault_on = 1;
          end
        end
      end
      if (fault_on) begin
        fault_address = parse_number(fields[1]);
        fault_bit = parse_number(fields[2]);
        fault_value = fields[3].atoi() != 0;
        fault_ports = 2'b11;
        if (fields.size() > 4 && fields[4] == "A")
          fault_ports = 2'b01;
        if (fields.size() > 4 && fields[4] == "B")
          fault_ports = 2'b10;
        $display("fault: %m address %0d bit %0d stuck at %0d, ports %b", fault_address, fault_bit, fault_value, fault_ports);
      end
    end
  end

  function automatic [31:0] with_fault(input int port, input [8:0] address, input [31:0] data);
    with_fault = data;
    if (fault_on && fault_ports[port] && address == fault_address[8:0])
      with_fault[fault_bit] = fault_value;
  endfunction

  function automatic [31:0] stored(input [8:0] address, input [31:0] data);
    stored = data;
    if (fault_on && fault_ports == 2'b11 && address == fault_address[8:0])
      stored[fault_bit] = fault_value;
  endfunction

  // port A
  wire        clock_a = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable_a = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write_a = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read_a = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0]  address_a = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] data_in_a = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] mask_a = A_BIST_EN ? A_BIST_BM : A_BM;

  always @(posedge clock_a) begin
    logic [31:0] merged;
    merged = stored(address_a, (memory[address_a] & ~mask_a) | (data_in_a & mask_a));
    if (enable_a && write_a) begin
      memory[address_a] <= merged;
      if (read_a)
        read_data_a <= with_fault(0, address_a, merged);
    end
    else if (enable_a && read_a) begin
      read_data_a <= with_fault(0, address_a, memory[address_a]);
    end
  end

  // port B
  wire        clock_b = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire        enable_b = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire        write_b = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire        read_b = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [8:0]  address_b = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] data_in_b = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] mask_b = B_BIST_EN ? B_BIST_BM : B_BM;

  always @(posedge clock_b) begin
    logic [31:0] merged;
    merged = stored(address_b, (memory[address_b] & ~mask_b) | (data_in_b & mask_b));
    if (enable_b && write_b) begin
      memory[address_b] <= merged;
      if (read_b)
        read_data_b <= with_fault(1, address_b, merged);
    end
    else if (enable_b && read_b) begin
      read_data_b <= with_fault(1, address_b, memory[address_b]);
    end
  end

  assign A_DOUT = read_data_a;
  assign B_DOUT = read_data_b;

  // enable pins
  // A port is enabled only for an access that its user asked for, which the
  // model checks at each falling clock edge. The check starts after the first
  // rising edge, since every bench asserts its reset before it, and
  // +memory_pins_unchecked turns it off where scan shifting scrambles the pins.
  bit pins_checked = 1;
  int misuses_reported = 0;

  initial
    if ($test$plusargs("memory_pins_unchecked"))
      pins_checked = 0;

  function automatic string pin_misuse(input string port, input bit bist_en, input bit men, input bit wen,
                                      input bit ren, input bit bist_men, input bit bist_wen, input bit bist_ren);
    if (wen && ren)
      return {port, "_WEN and ", port, "_REN high together"};
    if (!men && (wen || ren))
      return {port, "_WEN or ", port, "_REN high without ", port, "_MEN"};
    if (bist_wen && bist_ren)
      return {port, "_BIST_WEN and ", port, "_BIST_REN high together"};
    if (!bist_men && (bist_wen || bist_ren))
      return {port, "_BIST_WEN or ", port, "_BIST_REN high without ", port, "_BIST_MEN"};
    if (!bist_en && (bist_men || bist_wen || bist_ren))
      return {port, "_BIST enables high with ", port, "_BIST_EN low"};
    return "";
  endfunction

  bit    clock_a_seen = 0;
  string misuse_a;

  always @(posedge clock_a)
    clock_a_seen <= 1;

  always @(negedge clock_a) begin
    misuse_a = pin_misuse("A", A_BIST_EN, A_MEN, A_WEN, A_REN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN);
    if (pins_checked && clock_a_seen && misuse_a != "" && misuses_reported < 10) begin
      misuses_reported++;
      $error("%m: %s", misuse_a);
    end
  end

  bit    clock_b_seen = 0;
  string misuse_b;

  always @(posedge clock_b)
    clock_b_seen <= 1;

  always @(negedge clock_b) begin
    misuse_b = pin_misuse("B", B_BIST_EN, B_MEN, B_WEN, B_REN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN);
    if (pins_checked && clock_b_seen && misuse_b != "" && misuses_reported < 10) begin
      misuses_reported++;
      $error("%m: %s", misuse_b);
    end
  end

endmodule
