`timescale 1ns/1ps

module RM_IHPSG13_1P_512x32_c2_bm_bist (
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
  input  [31:0] A_BIST_BM
);

  reg [31:0] memory [0:511];
  reg [31:0] read_data;

  // stuck-at cell from +fault=<instance>:<address>:<bit>:<value>[:A]
  bit        fault_on = 0;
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
    read_data = $urandom;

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
        if (fields.size() >= 4 && fields[0].len() > 0 && (fields.size() == 4 || fields[4] == "A")) begin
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
        $display("fault: %m address %0d bit %0d stuck at %0d", fault_address, fault_bit, fault_value);
      end
    end
  end

  function automatic [31:0] with_fault(input [8:0] address, input [31:0] data);
    with_fault = data;
    if (fault_on && address == fault_address[8:0])
      with_fault[fault_bit] = fault_value;
  endfunction

  // one clock net for both ports, selected as the macro does
  wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] data_in = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

  always @(posedge clock) begin
    logic [31:0] merged;
    merged = with_fault(address, (memory[address] & ~mask) | (data_in & mask));
    if (enable && write) begin
      memory[address] <= merged;
      if (read)
        read_data <= merged;
    end
    else if (enable && read) begin
      read_data <= with_fault(address, memory[address]);
    end
  end

  assign A_DOUT = read_data;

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

  always @(posedge clock)
    clock_a_seen <= 1;

  always @(negedge clock) begin
    misuse_a = pin_misuse("A", A_BIST_EN, A_MEN, A_WEN, A_REN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN);
    if (pins_checked && clock_a_seen && misuse_a != "" && misuses_reported < 10) begin
      misuses_reported++;
      $error("%m: %s", misuse_a);
    end
  end

endmodule
