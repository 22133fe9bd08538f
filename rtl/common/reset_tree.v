// Reset copies per unit
module reset_tree #(
    parameter COPIES = 4
) (
    input  wire              clk,
    input  wire              rst_in,
    input  wire              rst_sync,
    output wire [COPIES-1:0] rst_out
);

    reg [COPIES-1:0] copy;

    // Assert with the request, release one edge after the synchronizer.
    // Each copy is kept apart, since synthesis would otherwise merge them
    // back into one net that drives every reset pin of the design.
    genvar i;
    generate
        for (i = 0; i < COPIES; i = i + 1) begin : branch
            (* keep *)
            always @(posedge clk or posedge rst_in) begin
                if (rst_in)
                    copy[i] <= 1'b1;
                else
                    copy[i] <= rst_sync;
            end
        end
    endgenerate

    assign rst_out = copy;

endmodule
