-- Egress merge of qdp_top, cycle by cycle: partition links, egress rings, issue order and port.
--
-- We use two partitions, the fewest at which links meet on the egress groups and descriptors
-- tie in the issue order. The model is cut down to egress rings of two rows, two header
-- credits, two sampler credits, two message slots per partition, messages of one or two port
-- rows (a header-only message is one row) and two messages per partition between resets.
-- Left out, to keep the run under five minutes:
--   message contents (a beat carries its message, row and beat number instead),
--   stalls of link_tx before a row (a row starts as soon as its credits are held, and only the
--   descriptor times vary),
--   the RTL sizes (four partitions, 16 rows, 4 header credits, 16 sampler credits),
--   the reg_clk domain, since a reg reset alone never reaches this path,
--   the reset synchronizers, so a core reset is one step that clears the partitions, the top
--   and the sampler together.

const
  PARTS: 2;
  GROUPS: 4;
  RING: 2;
  HEADERS: 2;
  SAMPLER_CREDITS: 2;
  SLOTS: 2;
  MAX_ROWS: 2;
  MESSAGES: 2;
  ORDER_DEPTH: 4;
  LOG_DEPTH: 4;

type
  part_t: 0..PARTS-1;
  group_t: 0..GROUPS-1;
  ring_t: 0..RING-1;
  seq_t: 0..MESSAGES-1;
  row_t: 0..MAX_ROWS-1;
  length_t: 1..MAX_ROWS;
  beat_t: 0..3;

  tag_t: record
    seq: seq_t;
    row: row_t;
    beat: beat_t;
  end;

  link_beat_t: record
    valid: boolean;
    first: boolean;
    last: boolean;
    tag: tag_t;
  end;

  partition_t: record
    lengths: array[0..SLOTS-1] of length_t;
    count: 0..SLOTS;
    head_seq: 0..MESSAGES;
    issued: 0..MESSAGES;
    row: row_t;
    beat: beat_t;
    in_row: boolean;
    row_credits: 0..RING;
    header_credits: 0..HEADERS;
    issue: boolean;
    link: link_beat_t;
  end;

  link_rx_t: record
    beat1: link_beat_t;
    beat2: link_beat_t;
    issue1: boolean;
    issue2: boolean;
    row_credit1: boolean;
    row_credit2: boolean;
    header_credit1: boolean;
    header_credit2: boolean;
  end;

  egress_row_t: record
    cells: array[group_t] of tag_t;
    start: group_t;
    last: boolean;
    complete: boolean;
  end;

  -- rows[0] is the oldest row of the ring, so the read and write pointers need no state
  ring_state_t: record
    rows: array[ring_t] of egress_row_t;
    used: 0..RING;
    write_beat: beat_t;
    headers: array[0..HEADERS-1] of seq_t;
    header_count: 0..HEADERS;
  end;

  read_stage_t: record
    valid: boolean;
    first: boolean;
    last: boolean;
    part: part_t;
    seq: seq_t;
    start: group_t;
    data: array[group_t] of tag_t;
  end;

  output_t: record
    valid: boolean;
    first: boolean;
    last: boolean;
    part: part_t;
    seq: seq_t;
    data: array[beat_t] of tag_t;
  end;

  log_entry_t: record
    part: part_t;
    seq: seq_t;
    length: length_t;
  end;

var
  slot: group_t;
  partitions: array[part_t] of partition_t;
  links: array[part_t] of link_rx_t;
  rings: array[part_t] of ring_state_t;
  order: array[0..ORDER_DEPTH-1] of part_t;
  order_count: 0..ORDER_DEPTH;
  current_valid: boolean;
  current_part: part_t;
  current_seq: seq_t;
  read_stage: read_stage_t;
  output: output_t;
  credits: 0..SAMPLER_CREDITS;
  credit_in: boolean;
  sampler_held: 0..SAMPLER_CREDITS;
  sampler_row: row_t;
  log: array[0..LOG_DEPTH-1] of log_entry_t;
  log_count: 0..LOG_DEPTH;

procedure clear_beat(var beat: link_beat_t);
begin
  undefine beat;
  beat.valid := false;
end;

procedure core_reset();
begin
  slot := 0;

  for p: part_t do
    undefine partitions[p];
    partitions[p].count := 0;
    partitions[p].head_seq := 0;
    partitions[p].issued := 0;
    partitions[p].row := 0;
    partitions[p].beat := 0;
    partitions[p].in_row := false;
    partitions[p].row_credits := RING;
    partitions[p].header_credits := HEADERS;
    partitions[p].issue := false;
    clear_beat(partitions[p].link);

    clear_beat(links[p].beat1);
    clear_beat(links[p].beat2);
    links[p].issue1 := false;
    links[p].issue2 := false;
    links[p].row_credit1 := false;
    links[p].row_credit2 := false;
    links[p].header_credit1 := false;
    links[p].header_credit2 := false;

    undefine rings[p];
    rings[p].used := 0;
    rings[p].write_beat := 0;
    rings[p].header_count := 0;
  end;

  undefine order;
  order_count := 0;
  current_valid := false;
  undefine current_part;
  undefine current_seq;
  undefine read_stage;
  read_stage.valid := false;
  undefine output;
  output.valid := false;
  credits := SAMPLER_CREDITS;
  credit_in := false;

  -- sampler receiver shares the core reset
  sampler_held := 0;
  sampler_row := 0;
  undefine log;
  log_count := 0;
end;

-- row start at link_tx
function can_start(p: part_t): boolean;
begin
  return !partitions[p].in_row
    & partitions[p].count > 0
    & partitions[p].row_credits > 0
    & (partitions[p].row > 0 | partitions[p].header_credits > 0);
end;


startstate "reset"
begin
  core_reset();
end;

ruleset new0: 0..MAX_ROWS; new1: 0..MAX_ROWS; give: boolean do
rule "cycle"
  (new0 > 0 -> partitions[0].count < SLOTS & partitions[0].issued < MESSAGES)
  & (new1 > 0 -> partitions[1].count < SLOTS & partitions[1].issued < MESSAGES)
  & (give -> sampler_held > 0 | output.valid)
==>
var
  new_length: array[part_t] of 0..MAX_ROWS;
  used: array[group_t] of boolean;
  group: group_t;
  r: ring_t;
  row_done: array[part_t] of boolean;
  row_done_last: array[part_t] of boolean;
  row_done_index: array[part_t] of ring_t;
  header_push: array[part_t] of boolean;
  header_seq: array[part_t] of seq_t;
  candidate_valid: boolean;
  candidate_first: boolean;
  candidate: part_t;
  send: boolean;
  returned_row: array[part_t] of boolean;
  returned_header: array[part_t] of boolean;
  sent_row: array[part_t] of boolean;
  sent_header: array[part_t] of boolean;
  count_before: 0..SLOTS;
  entry: log_entry_t;
  seq: seq_t;
  returned_credit: boolean;
begin
  new_length[0] := new0;
  new_length[1] := new1;

  -- sampler receives the port beat
  if output.valid then
    assert log_count > 0 "port beat with no accepted message";
    entry := log[0];
    assert output.part = entry.part & output.seq = entry.seq "message out of issue order";
    assert output.first = (sampler_row = 0) "first flag on the wrong row";
    assert output.last = (sampler_row = entry.length - 1) "last flag on the wrong row";
    for j: beat_t do
      assert !isundefined(output.data[j].seq) "port row carries a free egress cell";
      assert output.data[j].seq = entry.seq "port row carries another message";
      assert output.data[j].row = sampler_row "port rows out of order";
      assert output.data[j].beat = j "link beats out of order in the port row";
    end;

    if output.last then
      for i := 0 to LOG_DEPTH - 1 do
        if i + 1 < log_count then
          log[i] := log[i + 1];
        else
          undefine log[i];
        end;
      end;
      log_count := log_count - 1;
      sampler_row := 0;
    else
      sampler_row := sampler_row + 1;
    end;

    assert sampler_held < SAMPLER_CREDITS "sampler overrun";
    sampler_held := sampler_held + 1;
  end;

  -- sampler credit return
  returned_credit := false;
  if give & sampler_held > 0 then
    sampler_held := sampler_held - 1;
    returned_credit := true;
  end;

  -- port output register
  if read_stage.valid then
    output.valid := true;
    output.first := read_stage.first;
    output.last := read_stage.last;
    output.part := read_stage.part;
    output.seq := read_stage.seq;
    for j: beat_t do
      output.data[j] := read_stage.data[(read_stage.start + j) % GROUPS];
    end;
  else
    undefine output;
    output.valid := false;
  end;

  -- egress writes, on the cells as they were at the start of the cycle
  for g: group_t do
    used[g] := false;
  end;
  for p: part_t do
    row_done[p] := false;
    header_push[p] := false;
    if links[p].beat2.valid then
      group := (slot + p) % GROUPS;
      assert !used[group] "egress write port collision";
      used[group] := true;

      if rings[p].write_beat = 0 then
        assert rings[p].used < RING "egress row overwritten before it was read";
        r := rings[p].used;
        rings[p].used := r + 1;
        rings[p].rows[r].start := group;
        rings[p].rows[r].complete := false;
      else
        r := rings[p].used - 1;
      end;
      rings[p].rows[r].cells[group] := links[p].beat2.tag;

      if links[p].beat2.first then
        header_push[p] := true;
        header_seq[p] := links[p].beat2.tag.seq;
      end;

      if rings[p].write_beat = 3 then
        row_done[p] := true;
        row_done_last[p] := links[p].beat2.last;
        row_done_index[p] := r;
        rings[p].write_beat := 0;
      else
        rings[p].write_beat := rings[p].write_beat + 1;
      end;
    end;
  end;

  -- port_tx picks the head message's next row
  for p: part_t do
    sent_row[p] := false;
    sent_header[p] := false;
  end;
  candidate_valid := false;
  candidate_first := false;
  if current_valid then
    candidate_valid := true;
    candidate := current_part;
  elsif order_count > 0 then
    candidate_valid := true;
    candidate_first := true;
    candidate := order[0];
  end;

  send := false;
  if candidate_valid then
    send := rings[candidate].used > 0 & credits > 0;
    if send then
      send := rings[candidate].rows[0].complete;
    end;
  end;

  if send then
    if candidate_first then
      assert rings[candidate].header_count > 0 "row ready before its header";
      seq := rings[candidate].headers[0];
      for i := 0 to HEADERS - 1 do
        if i + 1 < rings[candidate].header_count then
          rings[candidate].headers[i] := rings[candidate].headers[i + 1];
        else
          undefine rings[candidate].headers[i];
        end;
      end;
      rings[candidate].header_count := rings[candidate].header_count - 1;
      sent_header[candidate] := true;

      for i := 0 to ORDER_DEPTH - 1 do
        if i + 1 < order_count then
          order[i] := order[i + 1];
        else
          undefine order[i];
        end;
      end;
      order_count := order_count - 1;
    else
      seq := current_seq;
    end;

    read_stage.valid := true;
    read_stage.first := candidate_first;
    read_stage.last := rings[candidate].rows[0].last;
    read_stage.part := candidate;
    read_stage.seq := seq;
    read_stage.start := rings[candidate].rows[0].start;
    read_stage.data := rings[candidate].rows[0].cells;

    for i := 0 to RING - 1 do
      if i + 1 < rings[candidate].used then
        rings[candidate].rows[i] := rings[candidate].rows[i + 1];
      else
        undefine rings[candidate].rows[i];
      end;
    end;
    rings[candidate].used := rings[candidate].used - 1;
    if row_done[candidate] then
      row_done_index[candidate] := row_done_index[candidate] - 1;
    end;
    sent_row[candidate] := true;
    credits := credits - 1;

    if read_stage.last then
      current_valid := false;
      undefine current_part;
      undefine current_seq;
    else
      current_valid := true;
      current_part := candidate;
      current_seq := seq;
    end;
  else
    undefine read_stage;
    read_stage.valid := false;
  end;

  -- rows completed this cycle become readable next cycle
  for p: part_t do
    if row_done[p] then
      rings[p].rows[row_done_index[p]].complete := true;
      rings[p].rows[row_done_index[p]].last := row_done_last[p];
    end;
    if header_push[p] then
      assert rings[p].header_count < HEADERS "header FIFO overflow";
      rings[p].headers[rings[p].header_count] := header_seq[p];
      rings[p].header_count := rings[p].header_count + 1;
    end;
  end;

  -- issue order, lower partition first in a cycle
  for p: part_t do
    if links[p].issue2 then
      assert order_count < ORDER_DEPTH "issue order overflow";
      order[order_count] := p;
      order_count := order_count + 1;
    end;
  end;

  -- link_rx stages and credit return
  for p: part_t do
    returned_row[p] := links[p].row_credit2;
    returned_header[p] := links[p].header_credit2;
    links[p].row_credit2 := links[p].row_credit1;
    links[p].row_credit1 := sent_row[p];
    links[p].header_credit2 := links[p].header_credit1;
    links[p].header_credit1 := sent_header[p];
    links[p].issue2 := links[p].issue1;
    links[p].issue1 := partitions[p].issue;
    links[p].beat2 := links[p].beat1;
    links[p].beat1 := partitions[p].link;
  end;

  -- partition link_tx and descriptors
  for p: part_t do
    count_before := partitions[p].count;

    if partitions[p].in_row then
      partitions[p].link.valid := true;
    elsif can_start(p) then
      partitions[p].row_credits := partitions[p].row_credits - 1;
      if partitions[p].row = 0 then
        partitions[p].header_credits := partitions[p].header_credits - 1;
      end;
      partitions[p].in_row := true;
      partitions[p].beat := 0;
      partitions[p].link.valid := true;
    else
      clear_beat(partitions[p].link);
    end;

    if partitions[p].link.valid then
      partitions[p].link.first := (partitions[p].row = 0) & (partitions[p].beat = 0);
      partitions[p].link.last := (partitions[p].row = partitions[p].lengths[0] - 1) & (partitions[p].beat = 3);
      partitions[p].link.tag.seq := partitions[p].head_seq;
      partitions[p].link.tag.row := partitions[p].row;
      partitions[p].link.tag.beat := partitions[p].beat;

      if partitions[p].beat = 3 then
        partitions[p].in_row := false;
        partitions[p].beat := 0;
        if partitions[p].row = partitions[p].lengths[0] - 1 then
          for i := 0 to SLOTS - 1 do
            if i + 1 < partitions[p].count then
              partitions[p].lengths[i] := partitions[p].lengths[i + 1];
            else
              undefine partitions[p].lengths[i];
            end;
          end;
          partitions[p].count := partitions[p].count - 1;
          partitions[p].head_seq := partitions[p].head_seq + 1;
          partitions[p].row := 0;
        else
          partitions[p].row := partitions[p].row + 1;
        end;
      else
        partitions[p].beat := partitions[p].beat + 1;
      end;
    end;

    if returned_row[p] then
      assert partitions[p].row_credits < RING "row credit above its reset value";
      partitions[p].row_credits := partitions[p].row_credits + 1;
    end;
    if returned_header[p] then
      assert partitions[p].header_credits < HEADERS "header credit above its reset value";
      partitions[p].header_credits := partitions[p].header_credits + 1;
    end;

    partitions[p].issue := false;
    if new_length[p] > 0 & count_before < SLOTS & partitions[p].issued < MESSAGES then
      partitions[p].issue := true;
      partitions[p].lengths[partitions[p].count] := new_length[p];
      partitions[p].count := partitions[p].count + 1;
      partitions[p].issued := partitions[p].issued + 1;

      assert log_count < LOG_DEPTH "message log overflow";
      log[log_count].part := p;
      log[log_count].seq := partitions[p].issued - 1;
      log[log_count].length := new_length[p];
      log_count := log_count + 1;
    end;
  end;

  -- sampler credit input register and the count
  if credit_in then
    assert credits < SAMPLER_CREDITS "sampler credit above its reset value";
    credits := credits + 1;
  end;
  credit_in := returned_credit;

  slot := (slot + 1) % GROUPS;
end;
end;

rule "core reset"
  true
==>
begin
  core_reset();
end;

invariant "sampler credits conserved"
  credits + (credit_in ? 1 : 0) + (read_stage.valid ? 1 : 0) + (output.valid ? 1 : 0) + sampler_held = SAMPLER_CREDITS;

liveness "drained with every credit home"
  log_count = 0
  & credits = SAMPLER_CREDITS
  & forall p: part_t do
      partitions[p].row_credits = RING & partitions[p].header_credits = HEADERS
    end;
