// Planted hold violation
module hold_planted (
    input  wire clk,
    input  wire enable,
    input  wire d,
    output wire q
);
    reg launch;
    reg capture;

    // The launch register runs on a gated copy of the clock, which leaves the capture
    // register's clock, routed from the pin, several ns later than the launch clock.
    wire gated = clk & enable;

    always @(posedge gated)
        launch <= d;

    always @(posedge clk)
        capture <= launch;

    assign q = capture;
endmodule
