// Bound into every hmr_slice by the header-path check. It is never compiled with the sign-off
// bench, whose rules keep a bench out of the design's hierarchy.
module hmr_header_path_check (
  input logic            clk,
  input logic            rst_n,
  input logic [1:0]      first,
  input logic [1:0]      header_valid,
  input logic [1:0]      header_take,
  input logic [1:0]      standby,
  input logic [2:0]      merge_request_op,
  input logic [2:0]      merge_decision_op,
  input logic            kept,
  input logic [7:0]      kept_head,
  input logic [32:0]     kept_entry,
  input logic [2:0]      queue_count,
  input logic [3:0]      stage_valid,
  input logic [3:0][1:0] stage_op,
  input logic [3:0][6:0] stage_flow,
  input logic            stage_write,
  input logic            ring_issue,
  input logic            placed,
  input logic [7:0]      placed_head
);

  localparam int LIMIT = 8;
  localparam int WINDOW = 8;
  localparam logic [2:0] MERGE_HEADER = 3'd1;
  localparam logic [2:0] MERGE_END = 3'd2;
  localparam logic [2:0] MERGE_READ = 3'd3;
  localparam logic [2:0] MERGE_WRITE = 3'd4;
  localparam logic [1:0] PACER_COPY = 2'd0;
  localparam logic [1:0] PACER_READ = 2'd2;

  typedef enum {CLEAR, PAIR, DEPARTURE, CONTENDED, STANDBY} kind_t;

  typedef struct {
    longint arrival;
    int     path;
    bit     quiet;
    bit     behind_standby;
    bit     paired;
    int     delay;
    logic [7:0] head;
    logic [6:0] flow;
  } header_t;

  longint cycle = 0;
  header_t arrived [2][$];
  header_t taken [$];
  header_t placing [$];

  // departure memory work other than copies, by cycle
  bit   departure_busy [16];
  bit   ring_work [16];
  logic [127:0] departure_rows [16];

  // results
  int measured [5] = '{default: 0};
  int longest [5] = '{default: 0};
  int dropped = 0;
  int without_copy = 0;
  int pairs = 0;
  int winner_delay = 0;
  int loser_delay = 0;
  header_t pair_first;
  bit pair_open = 1'b0;

  function automatic void disturb(int from, int to);
    for (int q = 0; q < 2; q++)
      for (int i = 0; i < arrived[q].size(); i++)
        if (cycle - arrived[q][i].arrival inside {[from:to]})
          arrived[q][i].quiet = 1'b0;
    foreach (taken[i])
      if (cycle - taken[i].arrival inside {[from:to]})
        taken[i].quiet = 1'b0;
    foreach (placing[i])
      if (cycle - placing[i].arrival inside {[from:to]})
        placing[i].quiet = 1'b0;
  endfunction

  function automatic bit pacer_idle();
    if (queue_count != 3'd0)
      return 1'b0;
    for (int s = 0; s < 4; s++)
      if (stage_valid[s] && stage_op[s] == PACER_COPY)
        return 1'b0;
    return 1'b1;
  endfunction

  // the copy-0 read of the header is issued in its cycle 2 at the earliest, and work on its
  // output flow's row from cycle 1 to 3 can hold it back
  function automatic bit departure_held(header_t header);
    for (longint c = header.arrival + 1; c <= header.arrival + 3; c++)
      if (departure_busy[c % 16] || departure_rows[c % 16][header.flow] || ring_work[c % 16])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic kind_t kind_of(header_t header);
    if (header.behind_standby)
      return STANDBY;
    if (!header.quiet)
      return CONTENDED;
    if (departure_held(header))
      return DEPARTURE;
    return header.paired ? PAIR : CLEAR;
  endfunction

  function automatic void count(kind_t kind, int delay);
    measured[kind]++;
    if (delay > longest[kind])
      longest[kind] = delay;
  endfunction

  // two headers of different output flows that arrive together, one of them waiting a cycle
  function automatic void judge_pair(header_t header);
    int first_delay;
    int delay;
    int winner;
    int loser;
    if (!pair_open || pair_first.arrival != header.arrival) begin
      if (pair_open)
        count(CONTENDED, pair_first.delay);
      pair_first = header;
      pair_open = 1'b1;
      return;
    end
    pair_open = 1'b0;
    first_delay = pair_first.delay;
    delay = header.delay;
    if (pair_first.flow == header.flow) begin
      count(CONTENDED, first_delay);
      count(CONTENDED, delay);
      return;
    end
    count(PAIR, first_delay);
    count(PAIR, delay);
    pairs++;
    winner = first_delay < delay ? first_delay : delay;
    loser = first_delay < delay ? delay : first_delay;
    if (winner > winner_delay)
      winner_delay = winner;
    if (loser > loser_delay)
      loser_delay = loser;
    pair_one_cycle_apart: assert (loser - winner == 1)
      else $error("%m: headers of output flows %0d and %0d arrived together and reached the wheel after %0d and %0d cycles, one cycle apart expected",
                  pair_first.flow, header.flow, first_delay, delay);
    pair_within_limit: assert (loser <= LIMIT)
      else $error("%m: the header that lost the arbitration reached the wheel after %0d cycles, limit %0d",
                  loser, LIMIT);
  endfunction

  // a write at the end of cycle k, counted from the first word's cycle 0, is k + 1 cycles after it
  function automatic void measure(header_t header);
    kind_t kind;
    kind = kind_of(header);
    header.delay = int'(cycle - header.arrival) + 1;
    if (kind == PAIR) begin
      judge_pair(header);
      return;
    end
    count(kind, header.delay);
    if (kind == CLEAR)
      first_copy_in_time: assert (header.delay <= LIMIT)
        else $error("%m: first copy of a packet on path %0d (output flow %0d, head cell %0d) written %0d cycles after its first word, limit %0d",
                    header.path, header.flow, header.head, header.delay, LIMIT);
  endfunction

  always @(negedge clk) begin
    cycle++;
    if (!rst_n) begin
      arrived[0].delete();
      arrived[1].delete();
      taken.delete();
      placing.delete();
      pair_open = 1'b0;
    end else begin
      // other work on the departure memory
      departure_busy[cycle % 16] = ring_issue || stage_write;
      ring_work[cycle % 16] = 1'b0;
      departure_rows[cycle % 16] = '0;
      for (int s = 0; s < 2; s++)
        if (stage_valid[s] && stage_op[s] != PACER_COPY && stage_op[s] != PACER_READ)
          departure_rows[cycle % 16][stage_flow[s]] = 1'b1;

      // a header that arrives near another header or a packet end is contended
      for (int p = 0; p < 2; p++)
        if (first[p])
          disturb(0, WINDOW);
      if (merge_request_op == MERGE_END)
        disturb(0, 3);
      if (merge_request_op inside {MERGE_READ, MERGE_WRITE})
        ring_work[cycle % 16] = 1'b1;

      for (int p = 0; p < 2; p++)
        if (first[p]) begin
          header_t header;
          header.arrival = cycle;
          header.path = p;
          header.paired = first[1 - p];
          // a path that holds a standby holds its next header until the other path's end
          header.behind_standby = standby[p];
          header.quiet = header_valid == 2'b00 && pacer_idle() &&
            !(merge_request_op inside {MERGE_HEADER, MERGE_END}) &&
            !(merge_decision_op inside {MERGE_HEADER, MERGE_END});
          arrived[p].push_back(header);
        end

      // merge order
      for (int p = 0; p < 2; p++)
        if (header_take[p]) begin
          header_t header;
          if (arrived[p].size() == 0) begin
            $error("%m: header taken on path %0d without a first word seen", p);
            continue;
          end
          header = arrived[p].pop_front();
          taken.push_back(header);
        end
      if (merge_decision_op == MERGE_HEADER && taken.size() > 0) begin
        header_t header;
        header = taken.pop_front();
        if (kept && kept_entry[10]) begin
          header.head = kept_head;
          header.flow = kept_entry[6:0];
          placing.push_back(header);
        end else if (kept)
          without_copy++;
      end

      // the first copy of a packet on the wheel, or dropped
      if (stage_valid[3] && stage_op[3] == PACER_COPY)
        foreach (placing[i])
          if (placing[i].head == placed_head) begin
            if (placed)
              measure(placing[i]);
            else
              dropped++;
            placing.delete(i);
            break;
          end
    end
  end

  final begin
    if (pair_open)
      count(CONTENDED, pair_first.delay);
    $display("HEADER PATH %m: %0d first copies without contention, longest %0d cycles, limit %0d",
             measured[CLEAR], longest[CLEAR], LIMIT);
    if (pairs > 0)
      $display("HEADER PATH %m: %0d pairs of headers arriving together, longest %0d cycles for the first and %0d for the second",
               pairs, winner_delay, loser_delay);
    else
      $display("HEADER PATH %m: 0 pairs of headers arriving together");
    $display("HEADER PATH %m: %0d first copies held by ring or scrub work on the departure memory, longest %0d cycles",
             measured[DEPARTURE], longest[DEPARTURE]);
    $display("HEADER PATH %m: %0d first copies behind other headers or packet ends, longest %0d cycles",
             measured[CONTENDED], longest[CONTENDED]);
    $display("HEADER PATH %m: %0d first copies behind a standby of their path, longest %0d cycles",
             measured[STANDBY], longest[STANDBY]);
    $display("HEADER PATH %m: %0d first copies dropped, %0d kept packets without copy 0", dropped, without_copy);
    foreach (placing[i])
      if (placing[i].quiet)
        $error("%m: first copy of a packet on path %0d (output flow %0d, head cell %0d) never reached the wheel",
               placing[i].path, placing[i].flow, placing[i].head);
  end

endmodule

bind hmr_slice hmr_header_path_check u_header_path_check (
  .clk               (clk),
  .rst_n             (reset_n),
  .first             ({u_ingress_blue.first, u_ingress_red.first}),
  .header_valid      (header_valid),
  .header_take       (header_take),
  .standby           ({u_merge.standby_valid[1], u_merge.standby_valid[0]}),
  .merge_request_op  (u_merge.b_op),
  .merge_decision_op (u_merge.c_op),
  .kept              (count_kept),
  .kept_head         (packet_head),
  .kept_entry        (replication_entry),
  .queue_count       (u_pacer.queue_count),
  .stage_valid       ({u_pacer.s4_valid, u_pacer.s3_valid, u_pacer.s2_valid, u_pacer.s1_valid}),
  .stage_op          ({u_pacer.s4_op, u_pacer.s3_op, u_pacer.s2_op, u_pacer.s1_op}),
  .stage_flow        ({u_pacer.s4_flow, u_pacer.s3_flow, u_pacer.s2_flow, u_pacer.s1_flow}),
  .stage_write       (u_pacer.write_busy && u_pacer.s4_op != 2'd0),
  .ring_issue        (u_pacer.ring_issue),
  .placed            (u_pacer.s4_placed),
  .placed_head       (u_pacer.s4_head)
);
