module OA21x2_ASAP7_75t_L (
    input  wire A1,
    input  wire A2,
    input  wire B,
    output wire Y
);

    assign Y = (A1 | A2) & B;

endmodule
