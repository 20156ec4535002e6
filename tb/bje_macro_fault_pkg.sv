package bje_macro_fault_pkg;

  typedef enum int {
    FAULT_STUCK,
    FAULT_WORD_STUCK,
    FAULT_TRANSITION,
    FAULT_SLOW_WRITE,
    FAULT_READ_DISTURB
  } fault_kind_t;

  // stuck: bit_index reads as value in every word
  // word stuck: the same in one word only
  // transition: a read of word right after an access to aggressor returns bit_index inverted
  // slow write: a write to word lands delay cycles late, and reads before then return the old word
  // read disturb: a read of word whose bit_index is value returns the word, then inverts the stored bit
  typedef struct {
    fault_kind_t kind;
    int word;
    int bit_index;
    bit value;
    int aggressor;
    int delay;
  } effect_t;

  // macro models, each enrolled once with its module name and instance path
  string model_module[$];
  string model_path[$];
  bit model_faulty[$];

  // effects in force and the model that each belongs to
  effect_t effects[$];
  int effect_model[$];

  // flattened netlists escape and prefix instance names, so backslashes and spaces are dropped and
  // patterns name only the parts that every netlist keeps
  function automatic string plain(string text);
    string result;
    result = "";
    for (int index = 0; index < text.len(); index++) begin
      if (text[index] != "\\" && text[index] != " ") begin
        result = {result, string'(text[index])};
      end
    end
    return result;
  endfunction

  // pattern is a list of parts separated by *, which must appear in this order
  function automatic bit path_matches(string text, string pattern);
    int position;
    int start;
    position = 0;
    start = 0;
    for (int index = 0; index <= pattern.len(); index++) begin
      if (index == pattern.len() || pattern[index] == "*") begin
        if (index > start) begin
          string part;
          bit found;
          part = pattern.substr(start, index - 1);
          found = 1'b0;
          for (int place = position; place + part.len() <= text.len() && !found; place++) begin
            if (text.substr(place, place + part.len() - 1) == part) begin
              found = 1'b1;
              position = place + part.len();
            end
          end
          if (!found) begin
            return 1'b0;
          end
        end
        start = index + 1;
      end
    end
    return 1'b1;
  endfunction

  function automatic int enrol(string module_name, string path);
    model_module.push_back(module_name);
    model_path.push_back(plain(path));
    model_faulty.push_back(1'b0);
    return model_module.size() - 1;
  endfunction

  function automatic void clear();
    effects.delete();
    effect_model.delete();
    foreach (model_faulty[model]) begin
      model_faulty[model] = 1'b0;
    end
  endfunction

  // every model of module_name whose instance path matches path takes the fault
  function automatic void add(string module_name, string path, fault_kind_t kind, int word, int bit_index,
                              bit value, int aggressor = -1, int delay = 0);
    effect_t effect;
    effect.kind = kind;
    effect.word = word;
    effect.bit_index = bit_index;
    effect.value = value;
    effect.aggressor = aggressor;
    effect.delay = delay;
    foreach (model_module[model]) begin
      if (model_module[model] == module_name && path_matches(model_path[model], path)) begin
        effects.push_back(effect);
        effect_model.push_back(model);
        model_faulty[model] = 1'b1;
      end
    end
  endfunction

  function automatic bit faulty(int model);
    return model >= 0 && model < model_faulty.size() && model_faulty[model];
  endfunction

  // the word as the read port returns it
  function automatic logic [127:0] read_word(int model, int address, int previous, logic [127:0] word);
    logic [127:0] result;
    result = word;
    foreach (effects[index]) begin
      if (effect_model[index] == model) begin
        case (effects[index].kind)
          FAULT_STUCK: begin
            result[effects[index].bit_index] = effects[index].value;
          end
          FAULT_WORD_STUCK: begin
            if (address == effects[index].word) begin
              result[effects[index].bit_index] = effects[index].value;
            end
          end
          FAULT_TRANSITION: begin
            if (address == effects[index].word && previous == effects[index].aggressor) begin
              result[effects[index].bit_index] = !result[effects[index].bit_index];
            end
          end
          default: begin
          end
        endcase
      end
    end
    return result;
  endfunction

  // the stored word after a read
  function automatic logic [127:0] after_read(int model, int address, logic [127:0] word);
    logic [127:0] result;
    result = word;
    foreach (effects[index]) begin
      if (effect_model[index] == model && effects[index].kind == FAULT_READ_DISTURB
          && address == effects[index].word && result[effects[index].bit_index] == effects[index].value) begin
        result[effects[index].bit_index] = !effects[index].value;
      end
    end
    return result;
  endfunction

  function automatic int write_delay(int model, int address);
    foreach (effects[index]) begin
      if (effect_model[index] == model && effects[index].kind == FAULT_SLOW_WRITE
          && address == effects[index].word) begin
        return effects[index].delay;
      end
    end
    return 0;
  endfunction

endpackage
