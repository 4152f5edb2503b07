module lane_bench;
  localparam logic [2:0] CHANNEL = 3'd5;
  localparam int DATA_DEPTH = 7;
  localparam int INFO_DEPTH = 4;

  typedef enum {IDLE, SAMPLE, CLOSE_BELOW, CLOSE_LAST} move_t;

  typedef struct packed {
    logic       cont;
    logic [6:0] time_bin;
    logic [4:0] length;
  } cluster_t;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic discard = 1'b0;
  logic command = 1'b0;
  logic add = 1'b0;
  logic [9:0] sample = '0;
  logic [1:0] position = '0;
  logic push = 1'b0;
  logic close = 1'b0;
  logic cont = 1'b0;
  logic [6:0] time_bin = '0;
  logic [4:0] length = '0;
  logic pop = 1'b0;
  wire valid;
  wire [39:0] word;
  wire trailer;
  wire [2:0] words;
  wire empty;

  meb_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .channel(CHANNEL),
    .discard(discard),
    .command(command),
    .add(add),
    .sample(sample),
    .position(position),
    .push(push),
    .close(close),
    .cont(cont),
    .time_bin(time_bin),
    .length(length),
    .pop(pop),
    .valid(valid),
    .word(word),
    .trailer(trailer),
    .words(words),
    .empty(empty)
  );

  always #5 clk = ~clk;

  // reference model
  logic [39:0] data_queue [$];
  cluster_t closed [$];
  int head_popped;
  bit open;
  int open_length;
  logic [6:0] open_bin;
  logic open_cont;
  logic [9:0] open_samples [4];

  // bench state
  longint unsigned state;
  bit in_random;
  int cycle_number;
  int checks [2];
  int errors;
  int stimulus_errors;
  string section_name = "";
  int section_checks;
  int section_errors;
  string section_first;
  string last_cases = "reset";
  int counts [string][2];
  bit prev_push_info;
  bit prev_pop_info;
  bit prev_discard;
  int prev_closed;

  string CASES [] = '{
    "trailer_pop_with_close_1", "trailer_pop_with_close_2", "trailer_pop_with_close_3",
    "trailer_pop_with_close_full", "close_then_trailer_pop", "trailer_pop_then_close", "trailer_pop_alone_last",
    "trailer_pop_alone", "close_alone", "close_into_empty_lane", "close_into_open_words", "close_with_data_pop",
    "pops_across_close", "pops_across_close_full", "discard_with_closed", "discard_mid_cluster",
    "discard_with_close", "discard_with_pop", "close_after_discard"
  };

  // xorshift64*
  function automatic longint unsigned draw();
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return state * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic int below(int limit);
    return int'(draw() % longint'(limit));
  endfunction

  function automatic int data_words(cluster_t cluster);
    return (int'(cluster.length) + 3) / 4;
  endfunction

  function automatic bit trailer_due();
    return closed.size() > 0 && head_popped == data_words(closed[0]);
  endfunction

  function automatic logic [39:0] trailer_word(cluster_t cluster);
    return {4'hC, 20'd0, cluster.cont, cluster.time_bin, CHANNEL, cluster.length};
  endfunction

  task automatic mismatch(string name, logic [39:0] got, logic [39:0] expected);
    errors++;
    section_errors++;
    if (section_errors == 1) section_first = $sformatf("%s:%s", last_cases, name);
    if (section_errors <= 3)
      $display("MISMATCH cycle %0d %s after %s: %s is %h, expected %h", cycle_number,
               in_random ? "random" : "directed", last_cases, name, got, expected);
  endtask

  // outputs after the last rising edge against the model
  task automatic check();
    cluster_t head;
    logic [14:0] entry;
    checks[in_random]++;
    section_checks++;
    if (valid !== (closed.size() > 0)) mismatch("valid", valid, closed.size() > 0);
    if (empty !== (closed.size() == 0 && data_queue.size() == 0))
      mismatch("empty", empty, closed.size() == 0 && data_queue.size() == 0);
    // word and words are read only while a cluster is closed
    if (closed.size() == 0) begin
      if (trailer !== 1'b0) mismatch("trailer", trailer, 1'b0);
      return;
    end
    head = closed[0];
    entry = {head.cont, head.time_bin, head.length, 2'(data_words(head) - 1)};
    if (dut.head_info !== entry) mismatch("head_info", dut.head_info, entry);
    if (words !== 3'(data_words(head) + 1)) mismatch("words", words, data_words(head) + 1);
    if (trailer !== trailer_due()) mismatch("trailer", trailer, trailer_due());
    if (trailer_due()) begin
      if (word !== trailer_word(head)) mismatch("word", word, trailer_word(head));
    end else if (word !== data_queue[0]) begin
      mismatch("word", word, data_queue[0]);
    end
  endtask

  task automatic count(string name);
    counts[name][in_random]++;
    last_cases = last_cases == "" ? name : {last_cases, ",", name};
  endtask

  // inputs of one cycle from the former's move, the writer's pop and the window's discard, then the model's next state
  task automatic apply(move_t move, bit pop_now, bit discard_now);
    bit pop_info;
    bit pop_data;
    bit push_now;
    bit close_now;
    int new_length;
    int slot;
    logic [39:0] pushed;
    cluster_t entry;

    if (pop_now && closed.size() == 0) begin
      stimulus_errors++;
      $display("STIMULUS cycle %0d: pop with no closed cluster", cycle_number);
      pop_now = 1'b0;
    end
    if (move == CLOSE_BELOW && !open) begin
      stimulus_errors++;
      $display("STIMULUS cycle %0d: close with no open cluster", cycle_number);
      move = IDLE;
    end
    pop_info = pop_now && trailer_due();
    pop_data = pop_now && !trailer_due();

    new_length = move == CLOSE_BELOW ? open_length : open ? open_length + 1 : 1;
    close_now = move == CLOSE_BELOW || move == CLOSE_LAST || (move == SAMPLE && new_length == 16);
    push_now = move == IDLE ? 1'b0 : move == CLOSE_BELOW ? new_length % 4 != 0 : close_now || new_length % 4 == 0;
    if (!discard_now && ((push_now && !pop_data && data_queue.size() == DATA_DEPTH) ||
                         (close_now && !pop_info && closed.size() == INFO_DEPTH))) begin
      stimulus_errors++;
      $display("STIMULUS cycle %0d: the move would overflow the lane", cycle_number);
      move = IDLE;
      push_now = 1'b0;
      close_now = 1'b0;
    end

    // the shared lines carry other lanes' commands while this lane is not addressed
    {sample, position, cont, time_bin, length} = 25'(draw());
    {add, push, close} = 3'(draw());
    command = move != IDLE;
    if (command) begin
      add = move != CLOSE_BELOW;
      push = push_now;
      close = close_now;
      position = 2'((new_length - 1) % 4);
      length = 5'(new_length);
      time_bin = open ? open_bin : 7'(below(96));
      cont = open ? open_cont : 1'(draw());
      sample = 10'(draw());
    end
    pop = pop_now;
    discard = discard_now;

    // cases of this cycle
    last_cases = "";
    if (!discard_now) begin
      if (pop_info && close_now) begin
        case (closed.size())
          1: count("trailer_pop_with_close_1");
          2: count("trailer_pop_with_close_2");
          3: count("trailer_pop_with_close_3");
          default: count("trailer_pop_with_close_full");
        endcase
      end
      if (pop_info && !close_now && prev_push_info && !prev_pop_info && !prev_discard) count("close_then_trailer_pop");
      if (close_now && !pop_info && prev_pop_info && !prev_push_info && !prev_discard) count("trailer_pop_then_close");
      if (pop_info && !close_now) count(closed.size() == 1 ? "trailer_pop_alone_last" : "trailer_pop_alone");
      if (close_now && !pop_now && closed.size() > 0) count("close_alone");
      if (close_now && closed.size() == 0) count(data_queue.size() == 0 ? "close_into_empty_lane" : "close_into_open_words");
      if (close_now && pop_data) count("close_with_data_pop");
      if (pop_data && prev_pop_info && !prev_discard && (close_now || prev_push_info)) begin
        count("pops_across_close");
        if (closed.size() + int'(close_now) == INFO_DEPTH || prev_closed == INFO_DEPTH) count("pops_across_close_full");
      end
      if (close_now && prev_discard) count("close_after_discard");
    end else begin
      if (closed.size() > 0) count("discard_with_closed");
      if (head_popped > 0) count("discard_mid_cluster");
      if (close_now) count("discard_with_close");
      if (pop_now) count("discard_with_pop");
    end
    if (last_cases == "") last_cases = "none";
    prev_push_info = close_now;
    prev_pop_info = pop_info;
    prev_discard = discard_now;
    prev_closed = closed.size();

    // next state
    if (discard_now) begin
      data_queue.delete();
      closed.delete();
      head_popped = 0;
      open = 1'b0;
      open_length = 0;
      return;
    end
    if (pop_data) begin
      void'(data_queue.pop_front());
      head_popped++;
    end
    if (pop_info) begin
      void'(closed.pop_front());
      head_popped = 0;
    end
    if (command) begin
      slot = int'(position);
      if (add) open_samples[slot] = sample;
      if (push_now) begin
        pushed = '0;
        for (int i = 0; i <= slot; i++) pushed[10*i +: 10] = open_samples[i];
        data_queue.push_back(pushed);
      end
      if (!open) begin
        open_bin = time_bin;
        open_cont = cont;
      end
      open = 1'b1;
      open_length = new_length;
      if (close_now) begin
        entry = '{cont: open_cont, time_bin: open_bin, length: 5'(new_length)};
        closed.push_back(entry);
        open = 1'b0;
        open_length = 0;
      end
    end
  endtask

  // one clock cycle, checked and driven at the falling edge
  task automatic cycle(move_t move, bit pop_now = 1'b0, bit discard_now = 1'b0);
    check();
    apply(move, pop_now, discard_now);
    cycle_number++;
    @(negedge clk);
  endtask

  // every section starts from a reset, so that a fault found in one leaves the others' results standing
  task automatic section(string name);
    if (section_name != "")
      $display("SECTION %s %0d %0d %s", section_name, section_checks, section_errors,
               section_errors > 0 ? section_first : "-");
    section_name = name;
    section_checks = 0;
    section_errors = 0;
    if (name == "") return;
    {command, pop, discard} = 3'b000;
    rst_n = 1'b0;
    data_queue.delete();
    closed.delete();
    head_popped = 0;
    open = 1'b0;
    open_length = 0;
    {prev_push_info, prev_pop_info, prev_discard} = 3'b000;
    prev_closed = 0;
    last_cases = "reset";
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  // directed sequences
  task automatic open_cluster(int samples);
    repeat (samples) cycle(SAMPLE);
  endtask

  task automatic closed_cluster(int samples);
    if (samples == 16) open_cluster(16);
    else begin
      open_cluster(samples);
      cycle(CLOSE_BELOW);
    end
  endtask

  task automatic pop_to_trailer();
    while (closed.size() > 0 && !trailer_due()) cycle(IDLE, 1'b1);
  endtask

  task automatic drain();
    if (open) cycle(CLOSE_BELOW);
    while (closed.size() > 0) cycle(IDLE, 1'b1);
  endtask

  // the open cluster closed by a sample below threshold, by the window's last sample, or by its sixteenth sample
  task automatic close_next(int how, bit pop_now);
    case (how)
      0: cycle(CLOSE_BELOW, pop_now);
      1: cycle(CLOSE_LAST, pop_now);
      default: cycle(SAMPLE, pop_now);
    endcase
  endtask

  // the head's trailer popped in the cycle of the next close, with `depth` closed clusters in the lane
  task automatic trailer_with_close(int depth, int first, int how, int samples);
    closed_cluster(first);
    repeat (depth - 1) closed_cluster(1);
    open_cluster(samples);
    pop_to_trailer();
    close_next(how, 1'b1);
    drain();
  endtask

  task automatic directed();
    int firsts [] = '{1, 4, 5, 16};
    int hows [] = '{0, 0, 0, 0, 0, 1, 1, 1, 1, 2};
    int opens [] = '{1, 3, 4, 5, 15, 0, 2, 3, 7, 15};

    // trailer and close in one cycle, at every depth
    for (int depth = 1; depth <= INFO_DEPTH; depth++) begin
      section($sformatf("trailer_with_close_depth_%0d", depth));
      foreach (firsts[f])
        foreach (hows[h])
          if ((firsts[f] + 3) / 4 + depth - 1 + opens[h] / 4 <= DATA_DEPTH)
            trailer_with_close(depth, firsts[f], hows[h], opens[h]);
    end

    // close a cycle before the trailer, with a stall and in the cycle of the last data word
    section("close_before_trailer");
    for (int depth = 1; depth < INFO_DEPTH; depth++) begin
      closed_cluster(5);
      repeat (depth - 1) closed_cluster(1);
      open_cluster(2);
      pop_to_trailer();
      cycle(CLOSE_BELOW);
      cycle(IDLE, 1'b1);
      drain();

      closed_cluster(5);
      repeat (depth - 1) closed_cluster(1);
      open_cluster(3);
      cycle(IDLE, 1'b1);
      cycle(CLOSE_BELOW, 1'b1);
      cycle(IDLE, 1'b1);
      drain();
    end

    // close a cycle after the trailer
    section("close_after_trailer");
    for (int depth = 1; depth < INFO_DEPTH; depth++) begin
      foreach (hows[h]) begin
        closed_cluster(3);
        repeat (depth - 1) closed_cluster(1);
        open_cluster(opens[h]);
        pop_to_trailer();
        cycle(IDLE, 1'b1);
        close_next(hows[h], 1'b0);
        drain();
      end
    end

    // pops alone, and closes alone into every depth
    section("pops_and_closes_alone");
    closed_cluster(2);
    closed_cluster(6);
    while (closed.size() > 0) cycle(IDLE, 1'b1);
    for (int depth = 0; depth < INFO_DEPTH; depth++) begin
      repeat (depth) closed_cluster(1);
      cycle(CLOSE_LAST);
      drain();
      repeat (depth) closed_cluster(1);
      open_cluster(4);
      cycle(CLOSE_BELOW);
      drain();
    end

    // back-to-back pops while one-sample clusters close, first from one closed cluster, then from a full lane
    section("back_to_back");
    closed_cluster(1);
    for (int i = 0; i < 48; i++) cycle(i % 3 == 0 ? CLOSE_LAST : IDLE, closed.size() > 0);
    drain();
    repeat (INFO_DEPTH) closed_cluster(1);
    for (int i = 0; i < 48; i++)
      cycle(closed.size() < INFO_DEPTH || trailer_due() ? CLOSE_LAST : IDLE, closed.size() > 0);
    drain();
    repeat (INFO_DEPTH) closed_cluster(1);
    open_cluster(2);
    for (int i = 0; i < 24; i++)
      cycle(!open ? SAMPLE : closed.size() < INFO_DEPTH || trailer_due() ? CLOSE_BELOW : IDLE, closed.size() > 0);
    drain();

    // discard with closed clusters, in mid-cluster, with a close and with a pop, then a close
    section("discard");
    closed_cluster(5);
    closed_cluster(1);
    open_cluster(2);
    cycle(IDLE, 1'b1);
    cycle(IDLE, 1'b0, 1'b1);
    cycle(CLOSE_LAST);
    drain();
    closed_cluster(9);
    cycle(IDLE, 1'b1);
    cycle(IDLE, 1'b1);
    open_cluster(1);
    cycle(CLOSE_BELOW, 1'b1, 1'b1);
    cycle(SAMPLE);
    cycle(CLOSE_BELOW);
    drain();
    closed_cluster(1);
    open_cluster(3);
    cycle(IDLE, 1'b1);
    cycle(CLOSE_BELOW, 1'b1, 1'b1);
    cycle(IDLE, 1'b0, 1'b1);
    cycle(CLOSE_LAST);
    drain();
  endtask

  // the writer pops with some chance while a cluster is closed, and the former samples, closes, or is elsewhere
  task automatic random_cycle();
    move_t move;
    int roll = below(100);
    bit pop_now = closed.size() > 0 && below(100) < (trailer_due() ? 50 : 70);
    bit discard_now = below(1000) < 4;
    if (open) move = roll < 40 ? SAMPLE : roll < 55 ? CLOSE_BELOW : roll < 60 ? CLOSE_LAST : IDLE;
    else move = roll < 30 ? SAMPLE : roll < 38 ? CLOSE_LAST : IDLE;
    // a close is steered to the trailer's cycle now and then
    if (open && trailer_due() && below(100) < 30) begin
      move = CLOSE_BELOW;
      pop_now = 1'b1;
    end
    if (!discard_now) begin
      int next = move == CLOSE_BELOW ? open_length : open ? open_length + 1 : 1;
      bit closes = move == CLOSE_BELOW || move == CLOSE_LAST || (move == SAMPLE && next == 16);
      bit pushes = move != IDLE && (closes ? move != CLOSE_BELOW || next % 4 != 0 : next % 4 == 0);
      if ((closes && closed.size() == INFO_DEPTH && !(pop_now && trailer_due())) ||
          (pushes && data_queue.size() == DATA_DEPTH && !(pop_now && !trailer_due())))
        move = IDLE;
    end
    cycle(move, pop_now, discard_now);
  endtask

  initial begin
    int randoms;
    longint unsigned seed;
    string probe;
    if (!$value$plusargs("random=%d", randoms) || !$value$plusargs("seed=%d", seed)) $fatal(1, "missing plusargs");
    if (!$value$plusargs("probe=%s", probe)) probe = "";
    state = seed == 0 ? 64'h1 : seed;
    foreach (CASES[i]) counts[CASES[i]] = '{0, 0};

    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check();

    in_random = 1'b0;
    directed();
    drain();

    section("random");
    in_random = 1'b1;
    repeat (randoms) random_cycle();
    drain();
    check();
    section("");

    // a pop with no closed cluster, which the lane's own assertion must report
    if (probe == "pop_empty") begin
      apply(IDLE, 1'b0, 1'b1);
      @(negedge clk);
      {command, discard} = 2'b00;
      pop = 1'b1;
      @(negedge clk);
      pop = 1'b0;
      repeat (2) @(negedge clk);
    end

    foreach (CASES[i]) $display("CASE %s %0d %0d", CASES[i], counts[CASES[i]][0], counts[CASES[i]][1]);
    $display("CHECKS directed %0d", checks[0]);
    $display("CHECKS random %0d", checks[1]);
    $display("STIMULUS_ERRORS %0d", stimulus_errors);
    $display("ERRORS %0d", errors);
    $display("DONE");
    $finish;
  end
endmodule
