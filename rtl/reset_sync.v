// Reset synchronizer: synchronous release, and asynchronous or synchronous assertion.
module reset_sync #(
    parameter SYNC_ASSERT = 0           // 1: the output also falls only at a rising clk edge
) (
    input  wire clk,
    input  wire reset_in_n,
    input  wire test_mode,
    output wire reset_out_n
);

    reg stage1;
    reg stage2;

    generate
        if (SYNC_ASSERT) begin : g_sync_assert
            always @(posedge clk) begin
                stage1 <= reset_in_n;
                stage2 <= stage1;
            end
        end else begin : g_async_assert
            always @(posedge clk or negedge reset_in_n) begin
                if (!reset_in_n) begin
                    stage1 <= 1'b0;
                    stage2 <= 1'b0;
                end else begin
                    stage1 <= 1'b1;
                    stage2 <= stage1;
                end
            end
        end
    endgenerate

    // Scan takes the reset pin directly so that it controls every reset
    assign reset_out_n = test_mode ? reset_in_n : stage2;

endmodule
