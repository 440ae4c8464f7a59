// Buffer states, tile pairing by site tag and the ordered error record.
module store_ctrl (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       cam_start,
    input  logic [2:0] cam_start_tag,
    input  logic       cam_error,
    input  logic       cam_framing,
    input  logic       cam_live,
    input  logic [2:0] cam_tag,
    input  logic       cam_done,
    output logic       cam_drop,

    input  logic       ren_start,
    input  logic [2:0] ren_start_tag,
    input  logic       ren_error,
    input  logic       ren_framing,
    input  logic       ren_live,
    input  logic [2:0] ren_tag,
    input  logic       ren_done,
    output logic       ren_drop,

    output logic       allow,
    output logic       pair_complete,
    output logic       fill_buffer,

    output logic       site_ready,
    output logic       site_buffer,
    output logic [2:0] site_tag,
    input  logic       site_start,
    input  logic       buffer_release,

    output logic       error_valid,
    output logic [2:0] error_tag,
    input  logic       error_taken,
    input  logic       peak_idle,

    output logic       cam_framing_toggle,
    output logic       ren_framing_toggle,
    output logic       tag_mismatch_toggle
);

    // BUFFER STATES
    logic [1:0] full;
    logic [1:0] matching;
    logic [2:0] buffer_tag [2];
    logic       match_buffer;
    logic       fill_free;
    logic       error_pending;

    assign fill_free = ~full[fill_buffer] & ~matching[fill_buffer];
    assign allow = fill_free & ~error_pending;
    assign pair_complete = cam_done & ren_done;
    assign site_ready = full[match_buffer];
    assign site_buffer = match_buffer;
    assign site_tag = buffer_tag[match_buffer];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            full <= 2'b00;
            matching <= 2'b00;
            fill_buffer <= 1'b0;
            match_buffer <= 1'b0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (pair_complete && fill_buffer == 1'(b)) begin
                    full[b] <= 1'b1;
                end else if (site_start && match_buffer == 1'(b)) begin
                    full[b] <= 1'b0;
                end
                if (site_start && match_buffer == 1'(b)) begin
                    matching[b] <= 1'b1;
                end else if (buffer_release) begin
                    matching[b] <= 1'b0;
                end
            end
            if (pair_complete) begin
                fill_buffer <= ~fill_buffer;
            end
            if (site_start) begin
                match_buffer <= ~match_buffer;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pair_complete) begin
            buffer_tag[fill_buffer] <= cam_tag;
        end
    end

    // PAIRING
    logic       dead_valid;
    logic [2:0] dead_tag;
    logic       error_dead_valid;
    logic [2:0] error_dead_tag;
    logic       cam_held;
    logic       ren_held;
    logic       cam_start_dead;
    logic       ren_start_dead;
    logic       cam_pairs;
    logic       ren_pairs;
    logic [2:0] cam_pair_tag;
    logic [2:0] ren_pair_tag;
    logic [2:0] tag_distance;
    logic       cam_older;
    logic       mismatch;
    logic [2:0] older_tag;
    logic       record;
    logic [2:0] record_tag;

    // a framing error kills its tag first, then starts and held tiles are checked against it
    assign error_dead_valid = dead_valid | cam_error | ren_error;
    assign error_dead_tag = cam_error ? cam_tag : (ren_error ? ren_tag : dead_tag);
    assign cam_held = cam_live & ~cam_error & ~ren_error;
    assign ren_held = ren_live & ~ren_error & ~cam_error;
    assign cam_start_dead = cam_start & error_dead_valid & (cam_start_tag == error_dead_tag);
    assign ren_start_dead = ren_start & error_dead_valid & (ren_start_tag == error_dead_tag);
    assign cam_pairs = cam_held | (cam_start & ~cam_start_dead);
    assign ren_pairs = ren_held | (ren_start & ~ren_start_dead);
    assign cam_pair_tag = cam_start ? cam_start_tag : cam_tag;
    assign ren_pair_tag = ren_start ? ren_start_tag : ren_tag;

    // Tags four apart are each older than the other by the modular rule, so the camera tile
    // is taken as the older one at that distance.
    assign tag_distance = ren_pair_tag - cam_pair_tag;
    assign cam_older = (tag_distance != 3'd0) & (tag_distance <= 3'd4);
    assign mismatch = cam_pairs & ren_pairs & (cam_pair_tag != ren_pair_tag);
    assign older_tag = cam_older ? cam_pair_tag : ren_pair_tag;

    assign cam_drop = (ren_error & cam_live) | cam_start_dead | (mismatch & cam_older);
    assign ren_drop = (cam_error & ren_live) | ren_start_dead | (mismatch & ~cam_older);

    assign record = cam_error | ren_error | mismatch;
    assign record_tag = mismatch ? older_tag : error_dead_tag;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dead_valid <= 1'b0;
        end else if (pair_complete) begin
            dead_valid <= 1'b0;
        end else if (record) begin
            dead_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (record) begin
            dead_tag <= record_tag;
        end
    end

    // ERROR RECORD QUEUE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            error_pending <= 1'b0;
            error_valid <= 1'b0;
        end else begin
            if (record) begin
                error_pending <= 1'b1;
            end else if (error_taken) begin
                error_pending <= 1'b0;
            end
            error_valid <= error_pending & ~error_taken & ~(|full) & ~(|matching) & peak_idle;
        end
    end

    always_ff @(posedge clk) begin
        if (record) begin
            error_tag <= record_tag;
        end
    end

    // EVENT TOGGLES
    logic [2:0] event_now;
    logic [2:0] event_waiting;
    logic [2:0] event_fire;
    logic [2:0] toggle;
    logic [2:0] toggle_recent;

    // a toggle is held at least two clk cycles so that every axil_clk edge pair sees it
    assign event_now = {mismatch, ren_framing, cam_framing};
    assign event_fire = (event_now | event_waiting) & ~toggle_recent;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            event_waiting <= 3'b000;
            toggle <= 3'b000;
            toggle_recent <= 3'b000;
        end else begin
            event_waiting <= (event_now | event_waiting) & ~event_fire;
            toggle <= toggle ^ event_fire;
            toggle_recent <= event_fire;
        end
    end

    assign cam_framing_toggle = toggle[0];
    assign ren_framing_toggle = toggle[1];
    assign tag_mismatch_toggle = toggle[2];

endmodule
