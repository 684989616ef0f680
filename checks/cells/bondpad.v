// the bond pad only ends a net, so an input port takes both signals and the constants of supply pads
module bondpad_70x70 (
    input wire pad
);

endmodule
