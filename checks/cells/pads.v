// directional stand-ins for the PDK's pads, whose pad pins are inout and cannot take a module input in two-state simulation
module sg13g2_IOPadIn (
    input  wire pad,
    output wire p2c
);

    assign p2c = pad;

endmodule

module sg13g2_IOPadOut16mA (
    input  wire c2p,
    output wire pad
);

    assign pad = c2p;

endmodule

module sg13g2_IOPadTriOut16mA (
    input  wire c2p,
    input  wire c2p_en,
    output wire pad
);

    assign pad = c2p_en ? c2p : 1'bz;

endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

module sg13g2_Corner;
endmodule

module sg13g2_Filler200;
endmodule

module sg13g2_Filler400;
endmodule

module sg13g2_Filler1000;
endmodule

module sg13g2_Filler2000;
endmodule

module sg13g2_Filler4000;
endmodule

module sg13g2_Filler10000;
endmodule
