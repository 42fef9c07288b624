// Reset controller

module reset_control (
    input  wire       board_reset,
    input  wire       tx_pll_lock,
    input  wire       book_pll_lock,
    input  wire [5:0] reset_request,

    input  wire       usb_clk,
    input  wire [3:0] rx_clk,
    input  wire       tx_clk,
    input  wire       book_clk,

    output wire       usb_reset,
    output wire [3:0] rx_reset,
    output wire       tx_reset,
    output wire       book_reset,
    output wire       time_reset,
    output wire       tx_request,
    output wire       book_request
);

    // Keep the bridge out of the PLL lock, so that the host can still read
    // the lock state when a PLL fails.
    reset_sync #(.STAGES(16)) usb_sync (
        .clk(usb_clk),
        .async_reset(board_reset),
        .reset(usb_reset)
    );

    wire card_down = board_reset | ~tx_pll_lock | ~book_pll_lock;

    genvar n;

    generate
        for (n = 0; n < 4; n = n + 1) begin : rx_sync
            reset_sync #(.STAGES(16)) sync (
                .clk(rx_clk[n]),
                .async_reset(card_down | reset_request[n]),
                .reset(rx_reset[n])
            );
        end
    endgenerate

    assign tx_request = card_down | reset_request[4];
    assign book_request = card_down | reset_request[5];

    reset_sync #(.STAGES(16)) tx_sync (
        .clk(tx_clk),
        .async_reset(tx_request),
        .reset(tx_reset)
    );

    reset_sync #(.STAGES(16)) book_sync (
        .clk(book_clk),
        .async_reset(book_request),
        .reset(book_reset)
    );

    // The time base ignores the host's transmit reset to stay monotonic.
    reset_sync #(.STAGES(16)) time_sync (
        .clk(tx_clk),
        .async_reset(card_down),
        .reset(time_reset)
    );

endmodule
