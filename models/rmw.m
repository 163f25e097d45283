const
  ADDRESSES : 2;
  VALUES : 4;               -- 2-bit stand-in for a GF product

  -- changed only by the broken variants
  FORWARD : 1;
  VALID_WITH_ADDRESS : 0;

type
  address_t : 0..ADDRESSES-1;
  value_t : 0..VALUES-1;
  input_t : enum { NONE, WRITE, READ };

  word_t : record
    valid : boolean;
    read : boolean;
    address : address_t;
    value : value_t;        -- product of a write
    expect : value_t;       -- drain data a read must return
    macro_data : value_t;   -- macro output, stage only
    valid_sampled : boolean;  -- line-valid bit taken with the address
  end;

  write_t : record
    valid : boolean;
    address : address_t;
    data : value_t;
  end;

var
  lane : word_t;            -- taken at Eh
  stage : word_t;           -- read address sampled at Eh+1
  last_write : write_t;     -- written at the previous edge
  memory : array [address_t] of value_t;
  line_valid : array [address_t] of boolean;

  -- checker state
  expected : array [address_t] of value_t;

-- HELPERS

procedure clear_word(var w : word_t);
begin
  w.valid := false;
  undefine w.read;
  undefine w.address;
  undefine w.value;
  undefine w.expect;
  undefine w.macro_data;
  undefine w.valid_sampled;
end;

-- The macro returns old data when one address is read and written on one
-- edge, so the stored line is taken from the previous write instead.
function stored_line() : value_t;
var base : value_t;
var written : boolean;
begin
  if FORWARD = 1 & last_write.valid & last_write.address = stage.address then
    base := last_write.data;
  else
    base := stage.macro_data;
  end;
  if VALID_WITH_ADDRESS = 1 then
    written := stage.valid_sampled;
  else
    written := line_valid[stage.address];
  end;
  if written then
    return base;
  else
    return 0;
  end;
end;

-- START

-- Macro contents are unknown after power-up.
ruleset a0 : value_t; a1 : value_t do
  startstate
  begin
    clear_word(lane);
    clear_word(stage);
    last_write.valid := false;
    undefine last_write.address;
    undefine last_write.data;
    memory[0] := a0;
    memory[1] := a1;
    for a : address_t do
      line_valid[a] := false;
      expected[a] := 0;
    end;
  end;
end;

-- CLOCK EDGE

ruleset kind : input_t; a : address_t; v : value_t do
  rule "clock edge"
    (kind = NONE & a = 0 & v = 0) |
    (kind = WRITE) |
    (kind = READ & v = 0)
  ==>
  var line : value_t;
  var write : write_t;
  var sampled : value_t;
  var sampled_valid : boolean;
  begin
    -- WRITE CYCLE, Eh+2
    write.valid := false;
    if stage.valid then
      line := stored_line();
      if stage.read then
        assert line = stage.expect "drain read returns the wrong line";
      else
        write.valid := true;
        write.address := stage.address;
        write.data := line ^ stage.value;
      end;
    end;

    -- READ ADDRESS, Eh+1
    if lane.valid then
      sampled := memory[lane.address];
      sampled_valid := line_valid[lane.address];
    end;
    if write.valid then
      memory[write.address] := write.data;
      line_valid[write.address] := true;
    elsif stage.valid then
      line_valid[stage.address] := false;
    end;
    last_write.valid := write.valid;
    if write.valid then
      last_write.address := write.address;
      last_write.data := write.data;
    else
      undefine last_write.address;
      undefine last_write.data;
    end;
    clear_word(stage);
    if lane.valid then
      stage.valid := true;
      stage.read := lane.read;
      stage.address := lane.address;
      if lane.read then
        stage.expect := lane.expect;
      else
        stage.value := lane.value;
      end;
      stage.macro_data := sampled;
      if VALID_WITH_ADDRESS = 1 then
        stage.valid_sampled := sampled_valid;
      end;
    end;

    -- LANE REGISTER, Eh
    clear_word(lane);
    if kind = WRITE then
      lane.valid := true;
      lane.read := false;
      lane.address := a;
      lane.value := v;
      expected[a] := expected[a] ^ v;
    elsif kind = READ then
      lane.valid := true;
      lane.read := true;
      lane.address := a;
      lane.expect := expected[a];
      expected[a] := 0;
    end;
  end;
end;

-- PROPERTIES

cover "drain read forwarded from the write one cycle ahead"
  stage.valid & stage.read & last_write.valid & last_write.address = stage.address;

cover "write forwarded from the write one cycle ahead"
  stage.valid & !stage.read & last_write.valid & last_write.address = stage.address;

cover "write right after a drain read of its line"
  stage.valid & stage.read & lane.valid & !lane.read & lane.address = stage.address;

cover "write to a line that was never written"
  stage.valid & !stage.read & !line_valid[stage.address] & stage.macro_data != 0;
