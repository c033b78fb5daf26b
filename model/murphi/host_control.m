const
  SESSIONS: 2;
  SEQUENCES: 2;
  QUEUE: 2;             -- records in the command queue
  MENU: 4;              -- commands the host can send
  COMMAND_WORDS: 11;    -- 7 + 2 * largest operation count
  REPLY_WORDS: 7;       -- 3 + 2 * largest operation count

  TYPE_COMMAND: 1;
  TYPE_ARP: 2;

  LOCAL_ADDRESS: 0;     -- SCRATCH
  BUS_ADDRESS: 1;       -- answers on the bus
  DEAD_ADDRESS: 2;      -- on the bus, never answers
  ABSENT_ADDRESS: 3;    -- refused by the address decode

type
  Session: 0..SESSIONS-1;
  Sequence: 0..SEQUENCES-1;
  Source: 0..1;
  Bit: 0..1;
  Value: 0..31;          -- one queue or buffer word, encoded per position
  Index: 0..31;          -- five-bit buffer and word indices
  Choice: 0..MENU-1;

  Word: record
    start: boolean;
    value: Value;
  end;

  QueueRecord: record
    arp: boolean;
    source: Source;
    session: Session;
    sequence: Sequence;
    choice: Choice;
    data: Bit;
  end;

  ControlState: enum { IDLE, COLLECT, DISPATCH, FETCH_OP, FETCH_DATA, ISSUE, WAIT, STORE, FINISH, EMIT };
  EmitKind: enum { EMIT_ARP, EMIT_REPLY, EMIT_STATUS };
  Target: enum { TARGET_LOCAL, TARGET_BUS };

  Control: record
    state: ControlState;
    emit_kind: EmitKind;
    command_length: Index;
    record_type: 0..3;
    stored_valid: boolean;
    stored_session: Value;
    stored_sequence: Value;
    command_session: Value;
    command_sequence: Value;
    repeat_hit: boolean;
    op_count: 0..15;
    op_index: 0..15;
    op_failed: boolean;
    op_address: 0..3;
    op_write: boolean;
    op_wdata: Value;
    target: Target;
    issue_target: Target;
    issue_refused: boolean;
    local_err_q: boolean;
    local_rdata_q: Bit;
    bus_req: boolean;
    local_ack: boolean;
    reply_write: boolean;
    reply_write_index: Index;
    reply_write_data: Value;
    emit_index: Index;
    emit_last: Index;
    emit_go: boolean;
    emit_command_read: Index;
    emit_reply_read: Index;
    op_read: Index;
    held_rdata: Bit;
    scratch: Bit;
    command_buffer: array [0..COMMAND_WORDS-1] of Value;
    reply_buffer: array [0..REPLY_WORDS-1] of Value;
  end;

var
  -- RTL
  control: Control;
  status_pending: boolean;

  -- COMMAND QUEUE
  queue: array [0..QUEUE-1] of QueueRecord;
  queue_count: 0..QUEUE;
  read_position: 0..COMMAND_WORDS;

  -- BUS TARGET AND REPLY QUEUE
  bus_register: Bit;
  bus_pending: boolean;
  bus_address: 0..3;
  bus_write: boolean;
  bus_data: Bit;
  reply_reset: boolean;
  record_cut: boolean;

  -- HOST
  host_session: Session;
  host_sequence: Sequence;
  host_waiting: boolean;
  host_command: QueueRecord;

  -- SPECIFICATION
  collected: QueueRecord;
  expected: array [0..13] of Value;
  expected_last: Index;
  expected_new: boolean;
  spec_bus: Bit;
  spec_scratch: Bit;
  spec_stored_valid: boolean;
  spec_stored_session: Session;
  spec_stored_sequence: Sequence;
  spec_stored_reply: array [0..REPLY_WORDS-1] of Value;

-- COMMAND MENU
function operation_count(choice: Choice): 0..15;
begin
  if choice <= 1 then return 1; else return 2; end;
end;

function operation_address(choice: Choice; k: 0..1): 0..3;
begin
  switch choice
  case 0, 1: return BUS_ADDRESS;
  case 2:    if k = 0 then return DEAD_ADDRESS; else return BUS_ADDRESS; end;
  else       if k = 0 then return LOCAL_ADDRESS; else return ABSENT_ADDRESS; end;
  end;
end;

function operation_write(choice: Choice; k: 0..1): boolean;
begin
  switch choice
  case 0: return true;
  case 1: return false;
  case 2: return k = 1;
  else    return k = 0;
  end;
end;

-- Queue words: header (type and source), source MAC low, IP, port and length,
-- then the payload words count, session, sequence and the operations.
function record_words(r: QueueRecord): Index;
begin
  if r.arp then return 3; else return 7 + 2 * operation_count(r.choice); end;
end;

function record_word(r: QueueRecord; i: Index): Value;
var
  k: 0..1;
begin
  if i = 0 then
    if r.arp then return 2 * TYPE_ARP + r.source; else return 2 * TYPE_COMMAND + r.source; end;
  elsif i <= 3 then
    return r.source;
  elsif i = 4 then
    return operation_count(r.choice);
  elsif i = 5 then
    return r.session;
  elsif i = 6 then
    return r.sequence;
  else
    k := (i - 7) / 2;
    if (i - 7) % 2 = 0 then
      return (operation_write(r.choice, k) ? 4 : 0) + operation_address(r.choice, k);
    else
      return operation_write(r.choice, k) ? r.data : 0;
    end;
  end;
end;

-- SPECIFICATION
-- The reply that the interface note gives for the record just collected,
-- executed at once on the specification's registers.
procedure specify(r: QueueRecord);
var
  failed: boolean;
  result: 0..2;
  data: Bit;
  address: 0..3;
  count: 0..15;
begin
  undefine expected;
  expected[1] := r.source;
  expected[2] := r.source;
  expected[3] := r.source;
  if r.arp then
    expected[0] := 3;
    expected_last := 3;
    return;
  end;
  count := operation_count(r.choice);
  expected_last := 9 + 2 * count;
  expected[0] := expected_last;
  expected[4] := r.source;
  expected[5] := 0;
  expected[6] := 0;

  expected_new := !(spec_stored_valid & spec_stored_session = r.session &
                    spec_stored_sequence = r.sequence);
  if expected_new then
    failed := false;
    for k: 0..1 do
      if k < count then
        address := operation_address(r.choice, k);
        data := 0;
        if failed then
          result := 2;
        elsif address = DEAD_ADDRESS | address = ABSENT_ADDRESS then
          result := 1;
          failed := true;
        else
          result := 0;
          if operation_write(r.choice, k) then
            if address = BUS_ADDRESS then spec_bus := r.data; else spec_scratch := r.data; end;
          else
            data := (address = BUS_ADDRESS) ? spec_bus : spec_scratch;
          end;
        end;
        expected[10 + 2 * k] := 8 * result + (operation_write(r.choice, k) ? 4 : 0) + address;
        expected[11 + 2 * k] := data;
      end;
    end;
    expected[7] := r.session;
    expected[8] := r.sequence;
    expected[9] := (failed ? 4 : 0) + count;
    spec_stored_valid := true;
    spec_stored_session := r.session;
    spec_stored_sequence := r.sequence;
    undefine spec_stored_reply;
    for i: 0..REPLY_WORDS-1 do
      if i < 3 + 2 * count then spec_stored_reply[i] := expected[7 + i]; end;
    end;
  else
    for i: 0..REPLY_WORDS-1 do
      if i < 3 + 2 * count then expected[7 + i] := spec_stored_reply[i]; end;
    end;
    expected[9] := expected[9] + 16;
  end;
end;

procedure specify_status();
begin
  undefine expected;
  expected[0] := 9;
  for i: 1..9 do expected[i] := 0; end;
  expected_last := 9;
end;

-- RESET VALUES
procedure clear_operation(var c: Control);
begin
  undefine c.op_count;
  undefine c.op_index;
  undefine c.op_failed;
  undefine c.op_address;
  undefine c.op_write;
  undefine c.op_wdata;
  undefine c.target;
  undefine c.issue_target;
  undefine c.issue_refused;
  undefine c.local_err_q;
  undefine c.local_rdata_q;
  undefine c.held_rdata;
  undefine c.op_read;
  undefine c.emit_command_read;
  undefine c.emit_reply_read;
  undefine c.command_session;
  undefine c.command_sequence;
  undefine c.repeat_hit;
  undefine c.emit_index;
  undefine c.emit_last;
  undefine c.record_type;
  undefine c.command_length;
  undefine c.emit_kind;
end;

startstate "power-on"
begin
  undefine control;
  control.state := IDLE;
  clear_operation(control);
  control.stored_valid := false;
  control.bus_req := false;
  control.local_ack := false;
  control.reply_write := false;
  control.emit_go := false;
  control.scratch := 0;
  status_pending := false;

  undefine queue;
  queue_count := 0;
  read_position := 0;

  bus_register := 0;
  bus_pending := false;
  undefine bus_address;
  undefine bus_write;
  undefine bus_data;
  reply_reset := false;
  record_cut := false;

  host_session := 0;
  host_sequence := 0;
  host_waiting := false;
  undefine host_command;

  undefine collected;
  undefine expected;
  undefine expected_last;
  undefine expected_new;
  spec_bus := 0;
  spec_scratch := 0;
  spec_stored_valid := false;
  undefine spec_stored_session;
  undefine spec_stored_sequence;
  undefine spec_stored_reply;
end;

-- ENVIRONMENT INPUTS
-- choice is the environment's input for the cycle: a queue word shown (1),
-- a bus answer (1) or time-out (2), or room in the reply queue (1). Gaps in
-- the queue words matter only in IDLE, and bus and room waits only delay,
-- so the other states take their input at once.
function input_allowed(choice: 0..2): boolean;
begin
  switch control.state
  case IDLE:
    return (choice = 0 & (queue_count = 0 | status_pending)) | (choice = 1 & queue_count > 0);
  case COLLECT:
    return choice = (queue_count > 0 ? 1 : 0);
  case WAIT:
    if control.target = TARGET_BUS & bus_pending then
      return choice = (bus_address = BUS_ADDRESS ? 1 : 2);
    end;
    return choice = 0;
  case EMIT:
    return choice = (!control.emit_go & !reply_reset ? 1 : 0);
  else
    return choice = 0;
  end;
end;

-- Records that reach the queue while the block executes have the same
-- future whichever cycle they arrive in, so they arrive in WAIT.
function arrival_allowed(): boolean;
begin
  return control.state = IDLE | control.state = WAIT;
end;

-- HOST AND LINK
procedure push(r: QueueRecord);
begin
  queue[queue_count] := r;
  queue_count := queue_count + 1;
end;

ruleset choice: Choice; data: Bit do
  rule "host sends a new command"
    !host_waiting & queue_count < QUEUE & arrival_allowed() & (data = 1 | choice = 0)
  ==>
  begin
    host_sequence := (host_sequence + 1) % SEQUENCES;
    host_command.arp := false;
    host_command.source := host_session;
    host_command.session := host_session;
    host_command.sequence := host_sequence;
    host_command.choice := choice;
    host_command.data := data;
    host_waiting := true;
    push(host_command);
  end;
end;

rule "host resends its command"
  host_waiting & queue_count < QUEUE & arrival_allowed()
==>
begin
  push(host_command);
end;

rule "host starts a new run"
  host_session + 1 < SESSIONS
==>
begin
  host_session := host_session + 1;
  host_sequence := 0;
  host_waiting := false;
  undefine host_command;
end;

ruleset source: Source do
  rule "ARP request arrives"
    queue_count < QUEUE & (control.state = IDLE | control.state = COLLECT) & !(exists i: 0..QUEUE-1 do i < queue_count & queue[i].arp end)
  ==>
  var
    r: QueueRecord;
  begin
    undefine r;
    r.arp := true;
    r.source := source;
    push(r);
  end;
end;

rule "status event"
  !status_pending & control.state = IDLE & queue_count = 0
==>
begin
  status_pending := true;
end;

rule "eth_rx reset"
  queue_count > 0 & (control.state = IDLE | control.state = COLLECT)
==>
begin
  undefine queue;
  queue_count := 0;
  read_position := 0;
end;

rule "eth_tx reset asserts"
  !reply_reset & control.state = EMIT
==>
begin
  reply_reset := true;
  record_cut := control.state = EMIT & control.emit_go;
end;

rule "eth_tx reset releases"
  reply_reset & control.state = EMIT
==>
begin
  reply_reset := false;
end;

-- CLOCK
ruleset choice: 0..2 do
  rule "clock"
    input_allowed(choice)
  ==>
  var
    c: Control;
    n: Control;
    cmd_empty: boolean;
    word: Word;
    command_word: Value;
    done: boolean;
    done_err: boolean;
    done_rdata: Bit;
    bus_ack: boolean;
    decode_target: Target;
    decode_refused: boolean;
    local_err: boolean;
    local_rdata: Bit;
    emit_word: Value;
    repeat_now: boolean;
    local_write: boolean;
  begin
    c := control;
    n := control;
    n.bus_req := false;
    n.local_ack := false;
    n.reply_write := false;

    -- QUEUE WORD
    cmd_empty := !((c.state = IDLE | c.state = COLLECT) & choice = 1 & queue_count > 0);
    undefine word;
    if !cmd_empty then
      word.start := read_position = 0;
      word.value := record_word(queue[0], read_position);
    end;

    -- BUS COMPLETION
    done := false;
    done_err := false;
    done_rdata := 0;
    bus_ack := false;
    if c.state = WAIT then
      if c.target = TARGET_LOCAL then
        done := c.local_ack;
        done_err := c.op_failed | c.issue_refused | c.local_err_q;
        done_rdata := c.local_rdata_q;
      else
        bus_ack := choice = 1;
        done := choice != 0;
        done_err := !bus_ack;
        if bus_ack & !bus_write then done_rdata := bus_register; end;
      end;
    end;

    -- ADDRESS DECODE
    if c.state = FETCH_DATA then
      decode_target := (c.op_address = BUS_ADDRESS | c.op_address = DEAD_ADDRESS) ? TARGET_BUS : TARGET_LOCAL;
      decode_refused := c.op_address = ABSENT_ADDRESS;
    end;
    if c.state = ISSUE then
      local_err := c.op_address != LOCAL_ADDRESS;
      local_rdata := (c.op_address = LOCAL_ADDRESS) ? c.scratch : 0;
    end;

    -- CONTROL SEQUENCE
    switch c.state
    case IDLE:
      if !cmd_empty then
        if word.start then
          n.state := COLLECT;
          n.record_type := word.value / 2;
          n.command_length := 1;
          collected := queue[0];
        end;
      elsif status_pending then
        n.state := EMIT;
        n.emit_kind := EMIT_STATUS;
        n.emit_index := 0;
        n.emit_last := 9;
        status_pending := false;
        specify_status();
      end;

    case COLLECT:
      if !cmd_empty then
        if word.start then
          n.record_type := word.value / 2;
          n.command_length := 1;
          collected := queue[0];
        else
          n.command_length := c.command_length + 1;
          if c.command_length = 4 then n.op_count := word.value; end;
          if c.command_length = 5 then n.command_session := word.value; end;
          if c.command_length = 6 then n.command_sequence := word.value; end;
          if (c.record_type = TYPE_ARP & c.command_length = 2) |
             (c.record_type = TYPE_COMMAND & c.command_length >= 8 &
              c.command_length = 6 + 2 * c.op_count) then
            n.state := DISPATCH;
          end;
        end;
      end;

    case DISPATCH:
      n.emit_index := 0;
      n.op_index := 0;
      n.op_read := 7;
      n.op_failed := false;
      specify(collected);
      if c.record_type = TYPE_ARP then
        n.state := EMIT;
        n.emit_kind := EMIT_ARP;
        n.emit_last := 3;
      else
        n.emit_kind := EMIT_REPLY;
        n.emit_last := 9 + 2 * c.op_count;
        repeat_now := c.stored_valid & c.stored_session = c.command_session &
                      c.stored_sequence = c.command_sequence;
        n.repeat_hit := repeat_now;
        assert repeat_now = !expected_new "repeat rule";
        if repeat_now then
          n.state := EMIT;
        else
          n.state := FETCH_OP;
          n.stored_valid := false;
          undefine n.stored_session;
          undefine n.stored_sequence;
          undefine n.reply_buffer;
          n.reply_write := true;
          n.reply_write_index := 0;
          n.reply_write_data := c.command_session;
        end;
      end;

    case FETCH_OP:
      command_word := c.command_buffer[c.op_read];
      n.op_read := c.op_read + 1;
      n.op_address := command_word % 4;
      n.op_write := command_word >= 4;
      n.state := FETCH_DATA;
      if c.op_index = 0 then
        n.reply_write := true;
        n.reply_write_index := 1;
        n.reply_write_data := c.command_sequence;
      end;

    case FETCH_DATA:
      n.op_wdata := c.command_buffer[c.op_read];
      n.issue_target := decode_target;
      n.issue_refused := decode_refused;
      n.state := ISSUE;

    case ISSUE:
      n.local_err_q := local_err;
      n.local_rdata_q := local_rdata;
      n.target := c.issue_target;
      n.state := WAIT;
      if c.op_failed | c.issue_refused then
        n.local_ack := true;
        n.target := TARGET_LOCAL;
      elsif c.issue_target = TARGET_LOCAL then
        n.local_ack := true;
      else
        n.bus_req := true;
      end;

    case WAIT:
      if done then
        n.reply_write := true;
        n.reply_write_index := 3 + 2 * c.op_index;
        n.reply_write_data := 8 * (c.op_failed ? 2 : (done_err ? 1 : 0)) + (c.op_write ? 4 : 0) + c.op_address;
        if done_err then n.op_failed := true; end;
        n.held_rdata := done_err ? 0 : done_rdata;
        n.state := STORE;
      end;

    case STORE:
      n.reply_write := true;
      n.reply_write_index := 4 + 2 * c.op_index;
      n.reply_write_data := (c.op_failed | c.op_write) ? 0 : c.held_rdata;
      if c.op_index + 1 = c.op_count then
        n.state := FINISH;
      else
        n.op_index := c.op_index + 1;
        n.op_read := c.op_read + 1;
        n.state := FETCH_OP;
      end;

    case FINISH:
      n.reply_write := true;
      n.reply_write_index := 2;
      n.reply_write_data := (c.op_failed ? 4 : 0) + c.op_count;
      n.stored_valid := true;
      n.stored_session := c.command_session;
      n.stored_sequence := c.command_sequence;
      n.state := EMIT;

    case EMIT:
      if !c.emit_go then
        n.emit_go := choice = 1;
        assert !(n.emit_go & reply_reset) "reply started while its queue is in reset";
      else
        -- emitted word, picked by kind and index
        if c.emit_index = 0 then
          switch c.emit_kind
          case EMIT_ARP:   emit_word := 3;
          case EMIT_REPLY: emit_word := 9 + 2 * c.op_count;
          else             emit_word := 9;
          end;
        elsif c.emit_kind = EMIT_STATUS then
          emit_word := 0;
        elsif c.emit_index = 1 then
          emit_word := c.command_buffer[c.emit_command_read] % 2;
        elsif c.emit_kind = EMIT_ARP | c.emit_index <= 4 then
          emit_word := c.command_buffer[c.emit_command_read];
        elsif c.emit_index <= 6 then
          emit_word := 0;
        else
          emit_word := c.reply_buffer[c.emit_reply_read];
          if c.repeat_hit & c.emit_index = 9 then emit_word := emit_word + 16; end;
        end;

        -- reply queue
        if !reply_reset then
          assert emit_word = expected[c.emit_index] "reply word differs from the specification";
          if c.emit_index = c.emit_last then
            assert c.emit_last = expected_last "reply length differs from the specification";
            if !record_cut & c.emit_kind = EMIT_REPLY & host_waiting &
               expected[7] = host_command.session & expected[8] = host_command.sequence then
              host_waiting := false;
            end;
            record_cut := false;
          end;
        elsif c.emit_index = c.emit_last then
          record_cut := false;
        end;

        n.emit_index := c.emit_index + 1;
        n.emit_command_read := c.emit_index;
        n.emit_reply_read := (c.emit_index + 26) % 32;
        if c.emit_index = c.emit_last then
          n.emit_go := false;
          n.state := IDLE;
          clear_operation(n);
          undefine collected;
          undefine expected;
          undefine expected_last;
          undefine expected_new;
        end;
      end;
    end;

    -- BUFFER WRITES
    if !cmd_empty & (word.start | c.state = COLLECT) then
      if word.start then
        undefine n.command_buffer;
        n.command_buffer[0] := word.value;
      else
        n.command_buffer[c.command_length] := word.value;
      end;
    end;
    if c.reply_write then
      n.reply_buffer[c.reply_write_index] := c.reply_write_data;
    end;

    -- LOCAL WRITE
    local_write := c.state = WAIT & c.target = TARGET_LOCAL & c.local_ack & !c.local_err_q &
                   c.op_write & !c.op_failed & !c.issue_refused;
    if local_write then
      n.scratch := c.op_wdata;
    end;

    -- BUS TARGET
    if c.state = WAIT & c.target = TARGET_BUS & done then
      if bus_ack & bus_write then bus_register := bus_data; end;
      bus_pending := false;
      undefine bus_address;
      undefine bus_write;
      undefine bus_data;
    end;
    if c.bus_req then
      assert !bus_pending "bus request while one is pending";
      bus_pending := true;
      bus_address := c.op_address;
      bus_write := c.op_write;
      bus_data := c.op_wdata;
    end;

    -- QUEUE POP
    if !cmd_empty then
      read_position := read_position + 1;
      if read_position = record_words(queue[0]) then
        for i: 0..QUEUE-1 do
          if i + 1 < queue_count then queue[i] := queue[i + 1]; end;
        end;
        queue_count := queue_count - 1;
        undefine queue[queue_count];
        read_position := 0;
      end;
    end;

    control := n;
  end;
end;

-- PROPERTIES
invariant "written data kept"
  control.state = IDLE -> (bus_register = spec_bus & control.scratch = spec_scratch);

liveness "host gets its reply"
  !host_waiting;
