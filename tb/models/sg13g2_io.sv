`timescale 1ns/1ps

// The kit's input cell declares pad as inout, which Verilator refuses on a top input port, so
// these models give each pad the direction that the cell is used in.

module sg13g2_IOPadIn (inout iovdd, inout iovss, inout vdd, inout vss, input pad, output p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut4mA (inout iovdd, inout iovss, inout vdd, inout vss, output pad, input c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut16mA (inout iovdd, inout iovss, inout vdd, inout vss, output pad, input c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut30mA (inout iovdd, inout iovss, inout vdd, inout vss, output pad, input c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadTriOut4mA (inout iovdd, inout iovss, inout vdd, inout vss, output pad, input c2p, input c2p_en);
  assign pad = c2p_en ? c2p : 1'bz;
endmodule

module sg13g2_IOPadTriOut16mA (inout iovdd, inout iovss, inout vdd, inout vss, output pad, input c2p, input c2p_en);
  assign pad = c2p_en ? c2p : 1'bz;
endmodule

module sg13g2_IOPadTriOut30mA (inout iovdd, inout iovss, inout vdd, inout vss, output pad, input c2p, input c2p_en);
  assign pad = c2p_en ? c2p : 1'bz;
endmodule

module sg13g2_IOPadIOVss (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule

module sg13g2_IOPadIOVdd (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule

module sg13g2_IOPadVss (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule

module sg13g2_IOPadVdd (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule

module sg13g2_Corner (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule

module sg13g2_Filler200 (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule

module sg13g2_Filler400 (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule

module sg13g2_Filler1000 (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule

module sg13g2_Filler2000 (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule

module sg13g2_Filler4000 (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule

module sg13g2_Filler10000 (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule
