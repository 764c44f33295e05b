// ==============================================================================
// fanbeam_pkg.sv: shared timing constants of the core
// ==============================================================================

package fanbeam_pkg;

    // --------------------------------------------------------------------------
    // Slot timing
    // --------------------------------------------------------------------------

    // Delays count rising edges of clk from the issue cycle of a pixel slot, the
    // cycle in which slot_issue is high. Edge t ends the issue cycle t, and an
    // event with delay K happens at edge t + K, so a register that loads at edge
    // t + K shows its value during cycle t + K + 1.
    //
    // view_start is high for one cycle, at least VIEW_START_LEAD cycles before
    // the first slot_issue of its view. It may share its cycle with the last
    // slot_issue of the view before, and that slot still belongs to the old
    // view. The lanes latch coef_* and view_* in the view_start cycle. At the
    // full rate the first slot issues exactly VIEW_START_LEAD cycles after
    // view_start, so views follow back to back in 2048 / LANES cycles each,
    // rounded up.
    localparam int VIEW_START_LEAD   = 1;

    // Edge at which the window macro takes the slot's port-B read. The filter
    // may drive fill_wr_en for the half that slot t read from cycle
    // t + WINDOW_READ_DONE on, since its write then lands after the read.
    localparam int WINDOW_READ_DONE  = 6;

    // Edge at which a bank macro takes the slot's port-A accumulate read. The
    // edge fitter may drive fit_rd_en from cycle t + BANK_READ_DONE on, t being
    // the issue cycle of the last slot that accumulates.
    localparam int BANK_READ_DONE    = 10;

    // Edge at which the slot's new sum is written into its bank. The
    // requirements allow at most 20.
    localparam int BANK_WRITE_LAND   = 13;

    // Edge at which upd_valid, upd_bank, upd_word, upd_line, upd_first and
    // upd_last of the slot load at the lane output.
    localparam int LANE_UPDATE_DELAY = 8;

    // Edge at which upd_value of the slot loads at the lane output. The value
    // trails its address fields so that the bank read is issued early.
    localparam int LANE_VALUE_DELAY  = 10;

    // --------------------------------------------------------------------------
    // Edge fitter reads
    // --------------------------------------------------------------------------

    // fit_rd_en high in cycle c gives fit_rd_data during cycle
    // c + FIT_READ_DELAY. fit_rd_en and fit_rd_word go straight into the bank
    // pin registers, so they must come from flip-flops.
    localparam int FIT_READ_DELAY    = 3;

    // max_value is registered. max_line in cycle c gives the stored maximum of
    // that line during cycle c + MAX_READ_DELAY. The entry of line j is written
    // at edge t + MAX_WRITE_DELAY, t being the issue cycle of the slot that
    // holds pixel (63, j) in a tile's last view.
    localparam int MAX_READ_DELAY    = 1;
    localparam int MAX_WRITE_DELAY   = 15;

    // fit_progress_line and fit_progress_word count the fitter's reads of the
    // tile it is reading, each from the cycle after its fit_rd_en: lines below
    // fit_progress_line are read, and so are words 0 to fit_progress_word - 1
    // of line fit_progress_line. They keep their value until the first read of
    // the next tile. A first-view write that lands at edge t + BANK_WRITE_LAND
    // needs fit_rd_en for its word by cycle t + BANK_WRITE_LAND - 2. The bank
    // crossbar checks this for every slot with view_after_tile high in its
    // issue cycle. The sequencer raises view_after_tile with each slot_issue of
    // a tile's first view that follows another tile.

endpackage
