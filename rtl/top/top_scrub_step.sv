// Scrub step control

module top_scrub_step
  import cnla_pkg::*;
#(
  parameter int TIME_WIDTH = 24,
  parameter int STEP_INTERVAL = 2040,
  parameter int WAIT_LIMIT = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  slot_odd,
  input  logic                  sweep_active,
  input  logic [TIME_WIDTH-1:0] tc,
  input  logic                  eviction_queued,

  input  logic                  a4_table,
  input  logic [7:0]            a4_set,
  input  logic                  a5_table,
  input  logic [7:0]            a5_way,
  input  logic [23:0]           a5_tag,
  input  logic [TIME_WIDTH-1:0] a5_time,
  input  logic [TIME_WIDTH-1:0] a5_stored_last_time,
  input  logic                  a5_keep_last_time,
  input  logic                  a6_table,
  input  logic [7:0]            a6_set,
  input  logic                  a7_table,
  input  logic [7:0]            a7_way,
  input  logic [127:0]          a7_entry,
  input  logic                  a8_slot,
  input  logic                  a8_table,
  input  logic [7:0]            a8_way,
  input  logic [7:0]            a8_set,
  input  logic                  a9_table,
  input  logic                  a9_scrub,
  input  logic [7:0]            a9_way,
  input  logic [127:0]          a9_entry,
  input  logic [8*128-1:0]      way_entry_rdata,

  output logic                  fallback_request,
  output logic                  fallback_scrub,
  output logic [7:0]            step_set,
  output logic [7:0]            step_way,
  output logic [TIME_WIDTH-1:0] step_time,
  output logic [7:0]            check_set,
  output logic [7:0]            read_next,
  output logic [7:0]            invalidate_next,
  output logic                  overlay_next,
  output logic [7:0]            overlay_way,
  output logic [2:0]            overlay_above,

  output logic                  evict_valid,
  output logic [7:0]            evict_set,
  output logic [23:0]           evict_tag,
  output logic [TIME_WIDTH-1:0] evict_time
);

  function automatic int bits_for(int count);
    int width;
    width = 1;
    for (int i = 0; i < 31; i++) begin
      if ((1 << width) < count) begin
        width++;
      end
    end
    return width;
  endfunction

  localparam int TIMER_WIDTH = bits_for(STEP_INTERVAL);
  localparam int WAIT_WIDTH = bits_for(WAIT_LIMIT + 1);
  localparam logic [TIME_WIDTH-1:0] IDLE_LIMIT = TIME_WIDTH'(1) << (TIME_WIDTH - 1);
  localparam logic [TIME_WIDTH-1:0] NEGATIVE_LIMIT = TIME_WIDTH'(7) << (TIME_WIDTH - 3);

  localparam logic [2:0] STEP_IDLE = 3'd0;
  localparam logic [2:0] STEP_READ = 3'd1;
  localparam logic [2:0] STEP_WORD = 3'd2;
  localparam logic [2:0] STEP_DECIDE = 3'd3;
  localparam logic [2:0] STEP_PENDING = 3'd4;
  localparam logic [2:0] STEP_SLOT = 3'd5;

  function automatic logic idle_age(logic [TIME_WIDTH-1:0] difference);
    return (difference > IDLE_LIMIT) & (difference <= NEGATIVE_LIMIT);
  endfunction

  // Pacing: a start every interval once the sweep is over

  logic [TIMER_WIDTH-1:0] timer;
  logic start;

  assign start = timer == TIMER_WIDTH'(STEP_INTERVAL - 1);

  always_ff @(posedge clk) begin
    if (!rst_n || sweep_active || start) begin
      timer <= '0;
    end else begin
      timer <= timer + 1'b1;
    end
  end

  // Count the owed steps, saturating. Each gated group of the step keeps its load condition in
  // its block as well, because Verilator clocks a gated register after a reset release that a
  // bench drives on the clock edge, and the register must hold there.
  logic [9:0] owed;
  logic take;
  logic owed_load;
  logic clk_owed;

  assign owed_load = !rst_n || (start && !take && owed != 10'h3FF) || (take && !start);

  clock_gate u_gate_owed (.clk(clk), .en(owed_load), .test_en(scan_en), .gclk(clk_owed));

  always_ff @(posedge clk_owed) begin
    if (!rst_n) begin
      owed <= '0;
    end else if (start && !take && owed != 10'h3FF) begin
      owed <= owed + 10'd1;
    end else if (take && !start) begin
      owed <= owed - 10'd1;
    end
  end

  // Step number: rank, then set, with the physical way rotated by the set

  logic [2:0] step_rank;
  logic [2:0] rotation;
  logic [2:0] physical;
  logic advance;
  logic step_load;
  logic clk_step;

  assign rotation = step_set[2:0] ^ step_set[5:3] ^ {1'b0, step_set[7:6]};
  assign physical = step_rank + rotation;
  assign step_load = !rst_n || advance;

  clock_gate u_gate_step (.clk(clk), .en(step_load), .test_en(scan_en), .gclk(clk_step));

  always_ff @(posedge clk_step) begin
    if (!rst_n) begin
      step_rank <= '0;
      step_set <= '0;
    end else if (advance) begin
      step_rank <= step_rank + 3'd1;
      if (step_rank == 3'd7) begin
        step_set <= step_set + 8'd1;
      end
    end
  end

  assign step_way = 8'd1 << physical;

  // Admission in an even cycle

  logic [2:0] phase;
  logic ready;
  logic blocked;
  logic admit;
  logic ask_scrub;
  logic [WAIT_WIDTH-1:0] waits;
  logic [3:0] since;

  assign ready = ~slot_odd & ~sweep_active & (phase == STEP_IDLE) & (owed != 10'd0) & ~eviction_queued;
  assign blocked = a8_slot & (|(a8_way & step_way));
  assign admit = ready & ~blocked;
  assign ask_scrub = ready & blocked & (waits == WAIT_WIDTH'(WAIT_LIMIT - 1));
  assign take = admit | ask_scrub;
  assign read_next = step_way & {8{admit}};

  // Pending invalidation in an even cycle from R + 7, for the odd cycle after it

  logic [7:0] check_way;
  logic pending_turn;
  logic owner_write;
  logic way_busy;
  logic write_now;
  logic drop_now;
  logic ask_empty;
  logic empty_asked;

  assign pending_turn = ~slot_odd & (phase == STEP_PENDING) & (since >= 4'd8);
  assign owner_write = a8_table & (|(a8_way & check_way)) & (a8_set == check_set);
  assign way_busy = a8_slot & (|(a8_way & check_way));
  assign drop_now = pending_turn & owner_write;
  assign write_now = pending_turn & ~way_busy;
  assign ask_empty = pending_turn & way_busy & ~owner_write & ~empty_asked
                   & (waits == WAIT_WIDTH'(WAIT_LIMIT - 1));
  assign invalidate_next = check_way & {8{write_now}};

  // Count odd cycles in a row in which a write of the way keeps the step out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waits <= '0;
    end else if (!slot_odd) begin
      if ((ready && blocked) || (pending_turn && way_busy && !owner_write)) begin
        if (waits != WAIT_WIDTH'(WAIT_LIMIT)) begin
          waits <= waits + 1'b1;
        end
      end else begin
        waits <= '0;
      end
    end
  end

  // Ask for a fallback slot; it is granted in the next even cycle whatever the FIFO room
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fallback_request <= 1'b0;
      fallback_scrub <= 1'b0;
      empty_asked <= 1'b0;
    end else begin
      if (ask_scrub || ask_empty) begin
        fallback_request <= 1'b1;
        fallback_scrub <= ask_scrub;
      end else if (!slot_odd) begin
        fallback_request <= 1'b0;
      end
      if (ask_empty) begin
        empty_asked <= 1'b1;
      end else if (phase != STEP_PENDING) begin
        empty_asked <= 1'b0;
      end
    end
  end

  // Take the step's time at its admission, or at the grant of its scrub slot
  logic time_load;
  logic clk_time;

  assign time_load = admit || (fallback_request && fallback_scrub && !slot_odd);

  clock_gate u_gate_time (.clk(clk), .en(time_load), .test_en(scan_en), .gclk(clk_time));

  always_ff @(posedge clk_time) begin
    step_time <= tc;
  end

  // Keep the set and way of the admitted step for the invalidation and the events' compares
  logic check_load;
  logic clk_check;

  assign check_load = !rst_n || admit;

  clock_gate u_gate_check (.clk(clk), .en(check_load), .test_en(scan_en), .gclk(clk_check));

  always_ff @(posedge clk_check) begin
    if (!rst_n) begin
      check_set <= '0;
      check_way <= '0;
    end else if (admit) begin
      check_set <= step_set;
      check_way <= step_way;
    end
  end

  // Count the cycles since admission, for the rank of the invalidation among the writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since <= '0;
    end else if (admit) begin
      since <= 4'd1;
    end else if (since != 4'hF) begin
      since <= since + 4'd1;
    end
  end

  // Register the way's valid bit, tag and last time at R + 1, and the sets of the slots ahead

  logic [127:0] read_word;
  logic word_valid;
  logic [23:0] word_tag;
  logic [TIME_WIDTH-1:0] word_last;
  logic set_a5;
  logic set_a7;
  logic set_a9;
  logic clk_word;

  always_comb begin
    read_word = '0;
    for (int w = 0; w < 8; w++) begin
      read_word = read_word | (way_entry_rdata[w*128 +: 128] & {128{check_way[w]}});
    end
  end

  clock_gate u_gate_word (.clk(clk), .en(phase == STEP_WORD), .test_en(scan_en), .gclk(clk_word));

  always_ff @(posedge clk_word) begin
    word_valid <= read_word[ENTRY_VALID];
    word_tag <= read_word[ENTRY_TAG_LO +: 24];
    word_last <= read_word[ENTRY_LAST_TIME_LO +: TIME_WIDTH];
    set_a5 <= a4_table & (a4_set == check_set);
    set_a7 <= a6_table & (a6_set == check_set);
    set_a9 <= a8_table & (a8_set == check_set);
  end

  // Decide at R + 2 over the writes of the slots in A9, A7 and A5, newest first

  logic over_a5;
  logic over_a7;
  logic over_a9;
  logic [TIME_WIDTH-1:0] difference_word;
  logic [TIME_WIDTH-1:0] difference_a9;
  logic [TIME_WIDTH-1:0] difference_a7;
  logic [TIME_WIDTH-1:0] difference_a5_event;
  logic [TIME_WIDTH-1:0] difference_a5_stored;
  logic idle_a5;
  logic idle;
  logic [23:0] tag;
  logic decide;

  assign over_a5 = set_a5 & a5_table & (|(a5_way & check_way));
  assign over_a7 = set_a7 & a7_table & (|(a7_way & check_way));
  assign over_a9 = set_a9 & a9_table & (|(a9_way & check_way));

  top_time_subtract #(.WIDTH(TIME_WIDTH)) u_age_word (
    .minuend   (step_time),
    .subtrahend(word_last),
    .difference(difference_word)
  );

  top_time_subtract #(.WIDTH(TIME_WIDTH)) u_age_a9 (
    .minuend   (step_time),
    .subtrahend(a9_entry[ENTRY_LAST_TIME_LO +: TIME_WIDTH]),
    .difference(difference_a9)
  );

  top_time_subtract #(.WIDTH(TIME_WIDTH)) u_age_a7 (
    .minuend   (step_time),
    .subtrahend(a7_entry[ENTRY_LAST_TIME_LO +: TIME_WIDTH]),
    .difference(difference_a7)
  );

  top_time_subtract #(.WIDTH(TIME_WIDTH)) u_age_a5_event (
    .minuend   (step_time),
    .subtrahend(a5_time),
    .difference(difference_a5_event)
  );

  top_time_subtract #(.WIDTH(TIME_WIDTH)) u_age_a5_stored (
    .minuend   (step_time),
    .subtrahend(a5_stored_last_time),
    .difference(difference_a5_stored)
  );

  // Take the keep select of the slot in A5 last, because it comes late out of its rules
  assign idle_a5 = a5_keep_last_time ? idle_age(difference_a5_stored) : idle_age(difference_a5_event);

  always_comb begin
    if (over_a5) begin
      idle = idle_a5;
      tag = a5_tag;
    end else if (over_a7) begin
      idle = idle_age(difference_a7);
      tag = a7_entry[ENTRY_TAG_LO +: 24];
    end else if (over_a9) begin
      idle = idle_age(difference_a9);
      tag = a9_entry[ENTRY_TAG_LO +: 24];
    end else begin
      idle = word_valid & idle_age(difference_word);
      tag = word_tag;
    end
  end

  assign decide = phase == STEP_DECIDE;

  // Hand an idle way's eviction to the side queue
  assign evict_valid = decide & idle;
  assign evict_set = check_set;
  assign evict_tag = tag;
  assign evict_time = step_time;

  // Step phases

  logic scrub_done;
  logic pending_done;

  assign scrub_done = (phase == STEP_SLOT) & slot_odd & a9_scrub;
  assign pending_done = drop_now | write_now;
  assign advance = (decide & ~idle) | pending_done | scrub_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= STEP_IDLE;
    end else begin
      case (phase)
        STEP_IDLE: begin
          if (admit) begin
            phase <= STEP_READ;
          end else if (ask_scrub) begin
            phase <= STEP_SLOT;
          end
        end
        STEP_READ: begin
          phase <= STEP_WORD;
        end
        STEP_WORD: begin
          phase <= STEP_DECIDE;
        end
        STEP_DECIDE: begin
          phase <= idle ? STEP_PENDING : STEP_IDLE;
        end
        STEP_PENDING: begin
          if (pending_done) begin
            phase <= STEP_IDLE;
          end
        end
        STEP_SLOT: begin
          if (scrub_done) begin
            phase <= STEP_IDLE;
          end
        end
        default: begin
          phase <= STEP_IDLE;
        end
      endcase
    end
  end

  // Keep the invalidation in the overlay for the A4 after its write or drop, as the retired
  // write is kept, because that event read the row before the write
  logic hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= pending_done;
    end
  end

  // Tell A3 whether the invalidation lies over the next A4 and above which writes in flight.
  // Writes of slots granted before the admission are below it: at R + 2 all three, then one
  // fewer in each slot.
  assign overlay_next = slot_odd & (((phase == STEP_PENDING) | evict_valid) | hold);
  assign overlay_way = check_way;

  always_comb begin
    case (since)
      4'd3: overlay_above = 3'b111;
      4'd5: overlay_above = 3'b110;
      4'd7: overlay_above = 3'b100;
      default: overlay_above = 3'b000;
    endcase
  end

  // Checks

  // The overlay never holds two invalidations, and a step reads only in an odd cycle
  assert property (@(posedge clk) disable iff (!rst_n) evict_valid |-> !hold);
  assert property (@(posedge clk) disable iff (!rst_n) (phase == STEP_READ) |-> slot_odd);

  // An invalidation is written no earlier than R + 8
  assert property (@(posedge clk) disable iff (!rst_n) write_now |-> since >= 4'd8);

endmodule
