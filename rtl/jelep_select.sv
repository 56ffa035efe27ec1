// Jelep-FPU scoreboard and issue select
module jelep_select
  import jelep_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic [THREADS-1:0]                head_valid,
  input  op_t [THREADS-1:0]                 head,
  input  op_class_t [THREADS-1:0]           head_class,
  input  logic [THREADS-1:0][REGISTERS-1:0] head_need,
  input  logic [THREADS-1:0][REGISTERS-1:0] head_dest,
  input  logic [THREADS-1:0]                thread_enable,
  input  logic [THREADS-1:0]                grant,
  input  logic [THREADS-1:0][REGISTERS-1:0] wb_dest,
  input  logic [THREADS-1:0]                entry_ok,
  input  logic [THREADS-1:0]                entry_ok_now,
  input  logic [THREADS-1:0]                load_ok,
  input  logic                              store_credit,
  input  logic                              div_idle,
  input  logic                              div_done,
  output logic [THREADS-1:0]                issue,
  output logic                              read_valid,
  output logic [2:0]                        read_thread,
  output op_t                               read_op,
  output op_class_t                         read_class
);

  logic [THREADS-1:0][REGISTERS-1:0] busy;
  logic [THREADS-1:0] blocked;
  logic [THREADS-1:0] head_free;
  logic [THREADS-1:0] ready;
  logic [THREADS-1:0] fma_head;
  logic [THREADS-1:0] fdiv_head;
  logic [THREADS-1:0] idiv_head;
  logic [THREADS-1:0] load_head;
  logic [THREADS-1:0] store_head;
  logic [THREADS-1:0] div_want;
  logic [THREADS-1:0] store_want;
  logic [THREADS-1:0] div_want_now;
  logic [THREADS-1:0] store_want_now;
  logic [THREADS-1:0] div_allowed;
  logic [THREADS-1:0] store_allowed;
  logic div_reserved;
  logic [THREADS-1:0] waited;
  logic [THREADS-1:0] promoted;
  logic [THREADS-1:0] urgent;
  logic [THREADS-1:0] normal;
  logic [THREADS-1:0] urgent_after;
  logic [THREADS-1:0] normal_after;
  logic [THREADS-1:0] urgent_pick;
  logic [THREADS-1:0] normal_pick;
  logic [THREADS-1:0] issue_after;
  logic any_urgent;
  logic picked_waited;
  op_t issue_op;
  op_class_t issue_class;
  logic [2:0] issue_thread;

  // Pick the first request above the last pick, else the lowest
  function automatic logic [THREADS-1:0] round_robin(input logic [THREADS-1:0] request, input logic [THREADS-1:0] after);
    logic [THREADS-1:0] masked;
    logic [THREADS-1:0] seen_masked;
    logic [THREADS-1:0] seen;
    masked = request & after;
    for (int t = 0; t < THREADS; t++) begin
      seen_masked[t] = (masked & ((THREADS'(1) << t) - THREADS'(1))) != '0;
      seen[t] = (request & ((THREADS'(1) << t) - THREADS'(1))) != '0;
    end
    return masked != '0 ? masked & ~seen_masked : request & ~seen;
  endfunction

  // Check each head against the scoreboard, units and writeback entries
  for (genvar t = 0; t < THREADS; t++) begin : thread
    logic [REGISTERS-1:0] needed_busy;
    logic blocked_other;
    logic blocked_by_head;
    logic unit_ok;

    assign fma_head[t] = head_class[t].fma;
    assign fdiv_head[t] = head_class[t].fdiv;
    assign idiv_head[t] = head_class[t].idiv;
    assign load_head[t] = head_class[t].load;
    assign store_head[t] = head_class[t].store;

    // Apply the grant after the mask reductions to keep it off their depth. A grant can
    // only release the register at the thread's writeback head.
    assign needed_busy = head_need[t] & busy[t];
    assign blocked_other = (needed_busy & ~wb_dest[t]) != '0;
    assign blocked_by_head = (needed_busy & wb_dest[t]) != '0;
    assign blocked[t] = blocked_other || (blocked_by_head && !grant[t]);

    assign unit_ok = (fma_head[t] && entry_ok[t])
                  || (fdiv_head[t] && !div_reserved && div_idle && div_allowed[t] && entry_ok[t])
                  || (idiv_head[t] && !div_reserved && div_idle && div_allowed[t])
                  || (load_head[t] && load_ok[t])
                  || (store_head[t] && store_credit && store_allowed[t]);

    assign ready[t] = head_valid[t] && thread_enable[t] && unit_ok && !blocked[t];

    // Count a head as wanting a unit only while it could issue but for the turn
    // The want that lets a sole requester in reads the scoreboard without this cycle's grant, so
    // that it stays off the wakeup-select loop. The turn passes on the want with the registers and
    // writeback entries that this cycle's grant frees. That reaches only the turn register, and a head
    // that the grant wakes is not passed over.
    assign head_free[t] = needed_busy == '0;
    assign div_want[t] = head_valid[t] && thread_enable[t] && head_free[t] && (idiv_head[t] || (fdiv_head[t] && entry_ok[t]));
    assign store_want[t] = head_valid[t] && thread_enable[t] && head_free[t] && store_head[t];
    assign div_want_now[t] = head_valid[t] && thread_enable[t] && !blocked[t] && (idiv_head[t] || (fdiv_head[t] && entry_ok_now[t]));
    assign store_want_now[t] = head_valid[t] && thread_enable[t] && !blocked[t] && store_head[t];
  end

  // Hand out the divider and store turns
  jelep_turn u_div_turn (
    .clk      (clk),
    .rst      (rst),
    .want     (div_want),
    .want_now (div_want_now),
    .taken    (issue & (fdiv_head | idiv_head)),
    .allowed  (div_allowed)
  );

  jelep_turn u_store_turn (
    .clk      (clk),
    .rst      (rst),
    .want     (store_want),
    .want_now (store_want_now),
    .taken    (issue & store_head),
    .allowed  (store_allowed)
  );

  // Pick woken or promoted threads ahead of the others
  assign urgent = ready & (waited | promoted);
  assign normal = ready & ~(waited | promoted);
  assign any_urgent = urgent != '0;
  assign urgent_pick = round_robin(urgent, urgent_after);
  assign normal_pick = round_robin(normal, normal_after);
  assign issue = any_urgent ? urgent_pick : normal_pick;

  assign issue_after[0] = 1'b0;

  for (genvar t = 1; t < THREADS; t++) begin : after
    assign issue_after[t] = |issue[t-1:0];
  end

  // Promote the normal thread that was passed over whenever a woken thread is picked.
  // This keeps a stream of woken threads from starving the normal class.
  assign picked_waited = any_urgent && (urgent_pick & waited) != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      waited <= '0;
      promoted <= '0;
      urgent_after <= '0;
      normal_after <= '0;
    end else begin
      waited <= ~issue & (waited | (head_valid & blocked));
      promoted <= ~issue & (promoted | (picked_waited ? normal_pick : '0));
      if (any_urgent)
        urgent_after <= issue_after;
      else if (normal != '0)
        normal_after <= issue_after;
    end
  end

  // Update the scoreboard, a set wins over a clear
  for (genvar t = 0; t < THREADS; t++) begin : score
    logic [REGISTERS-1:0] set;
    logic [REGISTERS-1:0] clear;

    assign set = issue[t] ? head_dest[t] : '0;
    assign clear = grant[t] ? wb_dest[t] : '0;

    always_ff @(posedge clk) begin
      if (rst)
        busy[t] <= '0;
      else
        busy[t] <= (busy[t] & ~clear) | set;
    end

    assert property (@(posedge clk) disable iff (rst) !grant[t] || (wb_dest[t] & busy[t]) != '0);
    assert property (@(posedge clk) disable iff (rst) ($past(busy[t] & ~clear) & ~busy[t]) == '0);
  end

  // Reserve the divider until its result is taken
  always_ff @(posedge clk) begin
    if (rst)
      div_reserved <= 1'b0;
    else if ((issue & (fdiv_head | idiv_head)) != '0)
      div_reserved <= 1'b1;
    else if (div_done)
      div_reserved <= 1'b0;
  end

  // Capture the issued op
  always_comb begin
    issue_op = '0;
    issue_class = '0;
    issue_thread = '0;
    for (int t = 0; t < THREADS; t++) begin
      issue_op = issue_op | (issue[t] ? head[t] : '0);
      issue_class = issue_class | (issue[t] ? head_class[t] : '0);
      issue_thread = issue_thread | (issue[t] ? 3'(t) : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      read_valid <= 1'b0;
    else
      read_valid <= issue != '0;
  end

  always_ff @(posedge clk) begin
    read_op <= issue_op;
    read_class <= issue_class;
    read_thread <= issue_thread;
  end

  assert property (@(posedge clk) disable iff (rst) (issue & (issue - THREADS'(1))) == '0);
  assert property (@(posedge clk) disable iff (rst) !div_done || div_reserved);

endmodule
