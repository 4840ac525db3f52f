// Timing reader test design
module timing_small (
    input  wire       clk_a,
    input  wire       clk_b,
    input  wire [3:0] din,
    output reg        dout
);
    reg [15:0] count;
    reg [15:0] sum;
    reg [15:0] pattern;
    reg [3:0]  select;
    reg [7:0]  wide;
    reg [17:0] mult_a;
    reg [17:0] mult_b;
    reg [35:0] product;
    reg [7:0]  block [0:1023];
    reg [7:0]  block_q;
    reg [3:0]  small [0:15];
    reg [3:0]  small_q;
    reg [7:0]  merged;
    reg [7:0]  falling;
    reg [7:0]  crossed;

    // counter, adder, wide multiplexer, multiplier and both RAM kinds
    always @(posedge clk_a) begin
        count <= count + 1'b1;
        sum <= sum + {12'd0, din} + count;
        pattern <= {pattern[14:0], din[0] ^ pattern[15]};
        select <= count[15:12];
        wide <= {8{pattern[select]}} ^ {pattern[select ^ 4'd3], pattern[select ^ 4'd5], 6'd0};
        mult_a <= {sum, din[1:0]};
        mult_b <= {count, din[3:2]};
        product <= mult_a * mult_b;
        block[count[9:0]] <= sum[7:0];
        block_q <= block[sum[13:4]];
        small[count[3:0]] <= din;
        small_q <= small[sum[3:0]];
        merged <= product[35:28] ^ block_q ^ {small_q, small_q} ^ wide;
    end

    // opposite edge
    always @(negedge clk_a)
        falling <= merged + sum[15:8];

    // crossing into clk_b
    always @(posedge clk_b) begin
        crossed <= falling;
        dout <= ^crossed;
    end
endmodule
