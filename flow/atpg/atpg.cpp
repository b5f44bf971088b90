// stuck-at pattern generator and fault simulator for the chip's full scan
#include <algorithm>
#include <array>
#include <atomic>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <functional>
#include <map>
#include <numeric>
#include <set>
#include <sstream>
#include <string>
#include <thread>
#include <unordered_map>
#include <vector>

using namespace std;
typedef uint64_t Word;

[[noreturn]] static void fail(const string &message) {
  fprintf(stderr, "atpg: %s\n", message.c_str());
  exit(2);
}

// dual rail: a lane is 1 where one is set, 0 where zero is set, X where neither
struct V {
  Word one = 0, zero = 0;
};
static const Word ALL = ~Word(0);
static inline V constant(int value) { return value == 0 ? V{0, ALL} : value == 1 ? V{ALL, 0} : V{0, 0}; }
static inline V force(V value, Word lanes, int stuck) {
  if (stuck) return V{value.one | lanes, value.zero & ~lanes};
  return V{value.one & ~lanes, value.zero | lanes};
}
static inline bool same(const V &a, const V &b) { return a.one == b.one && a.zero == b.zero; }

enum Op { NOT = -1, AND = -2, OR = -3, XOR = -4, ZERO = -5, ONE = -6 };

static V run(const vector<int> &program, const V *in) {
  V stack[24];
  int top = 0;
  for (int op : program) {
    if (op >= 0) {
      stack[top++] = in[op];
    } else if (op == NOT) {
      V a = stack[top - 1];
      stack[top - 1] = V{a.zero, a.one};
    } else if (op == AND) {
      V b = stack[--top], a = stack[top - 1];
      stack[top - 1] = V{a.one & b.one, a.zero | b.zero};
    } else if (op == OR) {
      V b = stack[--top], a = stack[top - 1];
      stack[top - 1] = V{a.one | b.one, a.zero & b.zero};
    } else if (op == XOR) {
      V b = stack[--top], a = stack[top - 1];
      stack[top - 1] = V{(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)};
    } else if (op == ZERO) {
      stack[top++] = constant(0);
    } else {
      stack[top++] = constant(1);
    }
  }
  return stack[0];
}

// truth table of a program over up to 6 inputs
static Word truth(const vector<int> &program, int inputs) {
  V in[6];
  for (int i = 0; i < inputs; i++) {
    Word mask = 0;
    for (int row = 0; row < (1 << inputs); row++)
      if (row >> i & 1) mask |= Word(1) << row;
    in[i] = V{mask, ~mask};
  }
  Word rows = inputs == 6 ? ALL : ((Word(1) << (1 << inputs)) - 1);
  return run(program, in).one & rows;
}

// ---------------------------------------------------------------- model

enum Kind { COMB, TIE, SDFF, DFF, LATCH, ICG };

struct CellType {
  string name;
  Kind kind;
  vector<string> pins;  // inputs, then the output
  vector<int> program;
  bool inverting = false;
};

struct Inst {
  string name;
  int type;
  vector<int> nets;  // inputs, then the output
};

struct Pad {
  string port, name;
  int net;
};

struct Model {
  string top;
  vector<CellType> types;
  vector<Inst> insts;
  vector<string> netNames;
  vector<Pad> padIn, padOut;
  vector<vector<int>> macroIn, macroOut;
  vector<string> macroNames;
  vector<int> driver;                       // inst driving a net, -1 none, -2 pad, -3 macro
  vector<vector<pair<int, int>>> loads;     // inst and input pin
  vector<int> padOfNet;                     // input pad index of a net, or -1
};

static Model readModel(const string &path) {
  ifstream in(path);
  if (!in) fail("cannot read " + path);
  Model model;
  map<string, int> typeIndex;
  string word;
  in >> word;
  if (word != "model") fail(path + ": not a model");
  in >> model.top;
  while (in >> word) {
    if (word == "cell") {
      CellType type;
      string kind;
      int inputs, outputs;
      in >> type.name >> kind >> inputs;
      for (int i = 0; i < inputs; i++) {
        string pin;
        in >> pin;
        type.pins.push_back(pin);
      }
      in >> outputs;
      if (outputs != 1) fail(type.name + ": one output expected");
      string pin;
      in >> pin;
      type.pins.push_back(pin);
      string rest;
      getline(in, rest);
      istringstream tokens(rest);
      string token;
      while (tokens >> token) {
        if (token == "-") continue;
        if (token[0] == 'i') type.program.push_back(atoi(token.c_str() + 1));
        else if (token == "!") type.program.push_back(NOT);
        else if (token == "&") type.program.push_back(AND);
        else if (token == "|") type.program.push_back(OR);
        else if (token == "^") type.program.push_back(XOR);
        else if (token == "0") type.program.push_back(ZERO);
        else if (token == "1") type.program.push_back(ONE);
        else fail(type.name + ": bad token " + token);
      }
      map<string, Kind> kinds = {{"comb", COMB}, {"tie", TIE}, {"sdff", SDFF}, {"dff", DFF}, {"latch", LATCH}, {"icg", ICG}};
      if (!kinds.count(kind)) fail(type.name + ": unknown kind " + kind);
      type.kind = kinds[kind];
      if (type.kind == COMB && inputs == 1) type.inverting = truth(type.program, 1) == 1;
      typeIndex[type.name] = model.types.size();
      model.types.push_back(type);
    } else if (word == "nets") {
      int count;
      in >> count;
      string line;
      getline(in, line);
      for (int i = 0; i < count; i++) {
        getline(in, line);
        model.netNames.push_back(line);
      }
    } else if (word == "inst") {
      Inst inst;
      string type;
      in >> inst.name >> type;
      if (!typeIndex.count(type)) fail("unknown cell " + type);
      inst.type = typeIndex[type];
      inst.nets.resize(model.types[inst.type].pins.size());
      for (int &net : inst.nets) in >> net;
      model.insts.push_back(inst);
    } else if (word == "padin" || word == "padout") {
      Pad pad;
      in >> pad.name >> pad.port >> pad.net;
      (word == "padin" ? model.padIn : model.padOut).push_back(pad);
    } else if (word == "macro") {
      string name;
      int count;
      in >> name >> count;
      vector<int> inputs(count), outputs;
      for (int &net : inputs) in >> net;
      in >> count;
      outputs.resize(count);
      for (int &net : outputs) in >> net;
      model.macroNames.push_back(name);
      model.macroIn.push_back(inputs);
      model.macroOut.push_back(outputs);
    } else if (word == "end") {
      break;
    } else {
      fail(path + ": unexpected " + word);
    }
  }
  if (word != "end") fail(path + ": truncated");
  int nets = model.netNames.size();
  model.driver.assign(nets, -1);
  model.loads.assign(nets, {});
  model.padOfNet.assign(nets, -1);
  for (int index = 0; index < (int)model.insts.size(); index++) {
    const Inst &inst = model.insts[index];
    int output = inst.nets.back();
    if (model.driver[output] != -1) fail("net " + model.netNames[output] + " has two drivers");
    model.driver[output] = index;
    for (int pin = 0; pin + 1 < (int)inst.nets.size(); pin++) model.loads[inst.nets[pin]].push_back({index, pin});
  }
  for (int index = 0; index < (int)model.padIn.size(); index++) {
    int net = model.padIn[index].net;
    if (model.driver[net] != -1) fail("pad net " + model.netNames[net] + " has another driver");
    model.driver[net] = -2;
    model.padOfNet[net] = index;
  }
  for (auto &outputs : model.macroOut)
    for (int net : outputs) {
      if (model.driver[net] != -1) fail("memory output " + model.netNames[net] + " has another driver");
      model.driver[net] = -3;
    }
  return model;
}

struct ChainElement {
  string kind, clock, name;
};
struct Chain {
  string in, out;
  int length = 0;
  vector<ChainElement> elements;  // position order, lockup latches included
  vector<int> flops;              // inst per position (flops only)
};

static vector<Chain> readChains(const string &path) {
  ifstream in(path);
  if (!in) fail("cannot read " + path);
  vector<Chain> chains;
  string line;
  int current = -1;
  bool table = false;
  while (getline(in, line)) {
    if (line.empty() || line[0] == '#') continue;
    istringstream fields(line);
    vector<string> words;
    string word;
    while (fields >> word) words.push_back(word);
    if (words.empty()) continue;
    if (words[0] == "chain" && words.size() == 5 && words[1] == "scan_in") {
      table = true;
      continue;
    }
    if (words[0] == "chain" && words.size() == 2) {
      current = atoi(words[1].c_str());
      table = false;
      continue;
    }
    if (words[0] == "position") continue;
    if (table && words.size() == 5) {
      Chain chain;
      chain.in = words[1];
      chain.out = words[2];
      chain.length = atoi(words[3].c_str());
      if ((int)chains.size() != atoi(words[0].c_str())) fail(path + ": chains out of order");
      chains.push_back(chain);
      continue;
    }
    if (current >= 0 && words.size() == 4) {
      if (current >= (int)chains.size()) fail(path + ": element of an unknown chain");
      chains[current].elements.push_back({words[1], words[2], words[3]});
      continue;
    }
    fail(path + ": cannot read line: " + line);
  }
  for (auto &chain : chains) {
    int flops = 0;
    for (auto &element : chain.elements) flops += element.kind == "flop";
    if (flops != chain.length) fail(path + ": chain " + chain.in + " lists " + to_string(flops) + " flops");
  }
  if (chains.empty()) fail(path + ": no chains");
  return chains;
}

// ---------------------------------------------------------------- network

struct Network {
  Model *model;
  vector<int> order;           // comb, tie, latch and clock gate instances by level
  vector<int> level;           // per instance
  vector<int> flops;           // sdff and dff instances
  vector<int> flopOfInst;      // index in flops, or -1
  vector<int> domain;          // per flop: 0 clk, 1 lin_clk, 2 jtag_tck, -1 other
  vector<int> gateOf;          // per flop: clock gate instance or -1
  vector<bool> inverted;       // per flop: clock inverted on its way
  map<string, int> padIndex;   // port to input pad
  map<string, int> outIndex;   // port to output pad
  int net(const string &port) const {
    auto found = padIndex.find(port);
    if (found == padIndex.end()) fail("no input pad " + port);
    return model->padIn[found->second].net;
  }
};

static Kind kindOf(const Model &model, int inst) { return model.types[model.insts[inst].type].kind; }

static Network buildNetwork(Model &model) {
  Network network;
  network.model = &model;
  int count = model.insts.size();
  network.level.assign(count, -1);
  network.flopOfInst.assign(count, -1);
  for (int index = 0; index < (int)model.padIn.size(); index++) network.padIndex[model.padIn[index].port] = index;
  for (int index = 0; index < (int)model.padOut.size(); index++) network.outIndex[model.padOut[index].port] = index;

  vector<int> pending(count, 0);
  vector<int> ready;
  for (int index = 0; index < count; index++) {
    Kind kind = kindOf(model, index);
    if (kind == SDFF || kind == DFF) {
      network.flopOfInst[index] = network.flops.size();
      network.flops.push_back(index);
      continue;
    }
    const Inst &inst = model.insts[index];
    for (int pin = 0; pin + 1 < (int)inst.nets.size(); pin++) {
      int driver = model.driver[inst.nets[pin]];
      if (driver >= 0 && kindOf(model, driver) != SDFF && kindOf(model, driver) != DFF) pending[index]++;
    }
    if (pending[index] == 0) ready.push_back(index);
  }
  for (size_t head = 0; head < ready.size(); head++) {
    int index = ready[head];
    int level = 0;
    const Inst &inst = model.insts[index];
    for (int pin = 0; pin + 1 < (int)inst.nets.size(); pin++) {
      int driver = model.driver[inst.nets[pin]];
      if (driver >= 0 && network.level[driver] >= 0) level = max(level, network.level[driver] + 1);
    }
    network.level[index] = level;
    network.order.push_back(index);
    for (auto &load : model.loads[inst.nets.back()]) {
      Kind kind = kindOf(model, load.first);
      if (kind == SDFF || kind == DFF) continue;
      if (--pending[load.first] == 0) ready.push_back(load.first);
    }
  }
  int combinational = 0;
  for (int index = 0; index < count; index++) {
    Kind kind = kindOf(model, index);
    combinational += kind != SDFF && kind != DFF;
  }
  if ((int)network.order.size() != combinational) fail("combinational loop in the netlist");
  stable_sort(network.order.begin(), network.order.end(),
              [&](int a, int b) { return network.level[a] < network.level[b]; });

  // clock of every flop, traced through buffers, inverters and clock gates to its pad
  for (int flop : network.flops) {
    const Inst &inst = model.insts[flop];
    const CellType &type = model.types[inst.type];
    int clockPin = find(type.pins.begin(), type.pins.end(), "CLK") - type.pins.begin();
    int net = inst.nets[clockPin];
    bool inverted = false;
    int gate = -1;
    int domain = -1;
    for (int steps = 0; steps < 200; steps++) {
      int driver = model.driver[net];
      if (driver == -2) {
        string port = model.padIn[model.padOfNet[net]].port;
        domain = port == "clk" ? 0 : port == "lin_clk" ? 1 : port == "jtag_tck" ? 2 : -1;
        break;
      }
      if (driver < 0) break;
      const CellType &driverType = model.types[model.insts[driver].type];
      if (driverType.kind == ICG) {
        gate = driver;
        net = model.insts[driver].nets[2];
      } else if (driverType.kind == COMB && driverType.pins.size() == 2) {
        inverted ^= driverType.inverting;
        net = model.insts[driver].nets[0];
      } else {
        break;
      }
    }
    network.domain.push_back(domain);
    network.gateOf.push_back(gate);
    network.inverted.push_back(inverted);
  }
  return network;
}

// ---------------------------------------------------------------- faults

struct Fault {
  int inst, pin, stuck;  // pin = input index, or the output index (pins - 1)
};

struct FaultSet {
  vector<Fault> all;            // every pin of every standard cell, both values
  vector<int> representative;   // per fault: index of its class representative in all
  vector<int> classes;          // representatives
  vector<int> members;          // per representative: class size
};

static int find(vector<int> &parent, int item) {
  while (parent[item] != item) item = parent[item] = parent[parent[item]];
  return item;
}

static FaultSet buildFaults(const Model &model) {
  FaultSet faults;
  vector<int> first(model.insts.size());
  for (int index = 0; index < (int)model.insts.size(); index++) {
    first[index] = faults.all.size();
    int pins = model.insts[index].nets.size();
    for (int pin = 0; pin < pins; pin++)
      for (int stuck = 0; stuck < 2; stuck++) faults.all.push_back({index, pin, stuck});
  }
  auto id = [&](int inst, int pin, int stuck) { return first[inst] + 2 * pin + stuck; };
  vector<int> parent(faults.all.size());
  iota(parent.begin(), parent.end(), 0);
  auto join = [&](int a, int b) { parent[find(parent, a)] = find(parent, b); };

  // within a cell: equal faulty functions
  for (int index = 0; index < (int)model.insts.size(); index++) {
    const CellType &type = model.types[model.insts[index].type];
    if (type.kind != COMB) continue;
    int inputs = type.pins.size() - 1;
    Word rows = inputs == 6 ? ALL : ((Word(1) << (1 << inputs)) - 1);
    map<Word, int> seen;
    seen[0] = id(index, inputs, 0);
    seen[rows] = id(index, inputs, 1);
    for (int pin = 0; pin < inputs; pin++)
      for (int stuck = 0; stuck < 2; stuck++) {
        vector<int> program;
        for (int op : type.program) {
          if (op == pin) program.push_back(stuck ? ONE : ZERO);
          else program.push_back(op);
        }
        Word table = truth(program, inputs);
        auto found = seen.find(table);
        if (found != seen.end()) join(id(index, pin, stuck), found->second);
        else seen[table] = id(index, pin, stuck);
      }
  }

  // a net with one load: the driver's output fault is the load's
  for (int net = 0; net < (int)model.netNames.size(); net++) {
    int driver = model.driver[net];
    if (driver < 0 || model.loads[net].size() != 1) continue;
    bool padLoad = false;
    for (auto &pad : model.padOut) padLoad |= pad.net == net;
    for (auto &inputs : model.macroIn)
      for (int input : inputs) padLoad |= input == net;
    if (padLoad) continue;
    auto load = model.loads[net][0];
    int outputPin = model.insts[driver].nets.size() - 1;
    for (int stuck = 0; stuck < 2; stuck++) join(id(driver, outputPin, stuck), id(load.first, load.second, stuck));
  }

  faults.representative.resize(faults.all.size());
  map<int, int> root;
  for (int index = 0; index < (int)faults.all.size(); index++) {
    int top = find(parent, index);
    if (!root.count(top)) {
      root[top] = index;
      faults.classes.push_back(index);
      faults.members.push_back(0);
    }
    faults.representative[index] = root[top];
  }
  map<int, int> position;
  for (int index = 0; index < (int)faults.classes.size(); index++) position[faults.classes[index]] = index;
  for (int index = 0; index < (int)faults.all.size(); index++) faults.members[position[faults.representative[index]]]++;
  return faults;
}

// ---------------------------------------------------------------- sequential simulation

struct Hook {
  int pin, stuck;
  Word lanes;
};

struct SeqSim {
  const Model &model;
  const Network &network;
  vector<V> value;               // per net
  vector<V> state;               // per instance: latch or clock gate state
  vector<V> previousClock, sampled;  // per flop
  vector<vector<Hook>> hooks;    // per instance
  vector<char> hooked;
  vector<int> order;             // instances evaluated
  vector<int> flopPins[5];
  SeqSim(const Model &m, const Network &n) : model(m), network(n) {
    value.assign(m.netNames.size(), V{});
    state.assign(m.insts.size(), V{});
    previousClock.assign(n.flops.size(), V{});
    sampled.assign(n.flops.size(), V{});
    order = n.order;
    hooks.assign(m.insts.size(), {});
    hooked.assign(m.insts.size(), 0);
  }
  void hook(int inst, Hook item) {
    hooks[inst].push_back(item);
    hooked[inst] = 1;
  }
  // start with every flop at a known value instead of unknown
  void initial(int value) {
    for (int inst : network.flops) this->value[model.insts[inst].nets.back()] = constant(value);
  }
  V pin(int inst, int index) const {
    V result = value[model.insts[inst].nets[index]];
    if (hooked[inst])
      for (auto &hook : hooks[inst])
        if (hook.pin == index) result = force(result, hook.lanes, hook.stuck);
    return result;
  }
  V output(int inst, V result) const {
    if (hooked[inst]) {
      int pins = model.insts[inst].nets.size();
      for (auto &hook : hooks[inst])
        if (hook.pin == pins - 1) result = force(result, hook.lanes, hook.stuck);
    }
    return result;
  }
  void evaluate(int index) {
    const Inst &inst = model.insts[index];
    const CellType &type = model.types[inst.type];
    V in[8];
    int inputs = inst.nets.size() - 1;
    for (int i = 0; i < inputs; i++) in[i] = pin(index, i);
    V result;
    if (type.kind == COMB || type.kind == TIE) {
      result = run(type.program, in);
    } else if (type.kind == LATCH) {
      // D, GATE_N, RESET_B: transparent while GATE_N is low
      V open = V{in[1].zero, in[1].one};
      V data = V{in[0].one & in[2].one, in[0].zero | in[2].zero};
      V held = state[index];
      Word known = open.one | open.zero;
      Word agree = (data.one & held.one) | (data.zero & held.zero);
      result.one = (open.one & data.one) | (open.zero & held.one) | (~known & agree & data.one);
      result.zero = (open.one & data.zero) | (open.zero & held.zero) | (~known & agree & data.zero);
      result.zero |= in[2].zero;
      result.one &= ~in[2].zero;
      state[index] = result;
    } else if (type.kind == ICG) {
      // GATE, SCE, CLK: the enable latch is open while CLK is low
      V enable = V{in[0].one | in[1].one, in[0].zero & in[1].zero};
      V held = state[index];
      Word low = in[2].zero, high = in[2].one, unknown = ~(low | high);
      Word agree = (enable.one & held.one) | (enable.zero & held.zero);
      V next;
      next.one = (low & enable.one) | (high & held.one) | (unknown & agree & enable.one);
      next.zero = (low & enable.zero) | (high & held.zero) | (unknown & agree & enable.zero);
      state[index] = next;
      result = V{in[2].one & next.one, in[2].zero | next.zero};
    } else {
      return;
    }
    value[inst.nets.back()] = output(index, result);
  }
  void settle() {
    for (int pass = 0; pass < 8; pass++) {
      for (int index : order) evaluate(index);
      if (!resets()) return;
    }
  }
  // asynchronous clears; true when a flop changed
  bool resets() {
    bool changed = false;
    for (int flop = 0; flop < (int)network.flops.size(); flop++) {
      int inst = network.flops[flop];
      const Inst &cell = model.insts[inst];
      int resetPin = model.types[cell.type].kind == SDFF ? 3 : 1;
      V reset = pin(inst, resetPin);
      V &q = value[cell.nets.back()];
      V next = q;
      next.zero |= reset.zero;
      next.one &= ~reset.zero;
      Word unknown = ~(reset.one | reset.zero);
      next.one &= ~unknown;
      next.zero &= ~unknown | q.zero;
      next = output(inst, next);
      if (!same(next, q)) {
        q = next;
        changed = true;
      }
    }
    return changed;
  }
  void edges() {
    bool changed = false;
    for (int flop = 0; flop < (int)network.flops.size(); flop++) {
      int inst = network.flops[flop];
      const Inst &cell = model.insts[inst];
      int clockPin = cell.nets.size() - 2;
      V clock = pin(inst, clockPin);
      V before = previousClock[flop];
      previousClock[flop] = clock;
      Word rise = before.zero & clock.one;
      Word maybe = ~before.one & ~clock.zero & ~rise;
      V &q = value[cell.nets.back()];
      V data = sampled[flop];
      V next;
      Word agree = (data.one & q.one) | (data.zero & q.zero);
      next.one = (rise & data.one) | (maybe & agree & data.one) | (~rise & ~maybe & q.one);
      next.zero = (rise & data.zero) | (maybe & agree & data.zero) | (~rise & ~maybe & q.zero);
      next = output(inst, next);
      if (!same(next, q)) {
        q = next;
        changed = true;
      }
    }
    if (changed) settle();
  }
  void sample() {
    for (int flop = 0; flop < (int)network.flops.size(); flop++) {
      int inst = network.flops[flop];
      if (model.types[model.insts[inst].type].kind == SDFF) {
        V d = pin(inst, 0), scd = pin(inst, 1), sce = pin(inst, 2);
        Word agree = (d.one & scd.one) | (d.zero & scd.zero);
        sampled[flop].one = (sce.one & scd.one) | (sce.zero & d.one) | (~sce.one & ~sce.zero & agree & d.one);
        sampled[flop].zero = (sce.one & scd.zero) | (sce.zero & d.zero) | (~sce.one & ~sce.zero & agree & d.zero);
      } else {
        sampled[flop] = pin(inst, 0);
      }
    }
  }
  // one step: new input values, then any clock edges they make
  // the first step has no clock edge: it sets the power-up levels of the clocks
  bool started = false;
  void step(const vector<pair<int, int>> &inputs) {
    for (auto &input : inputs) value[input.first] = constant(input.second);
    settle();
    if (started) {
      edges();
    } else {
      for (int flop = 0; flop < (int)network.flops.size(); flop++) {
        int inst = network.flops[flop];
        previousClock[flop] = pin(inst, model.insts[inst].nets.size() - 2);
      }
      started = true;
    }
    sample();
  }
};

// ---------------------------------------------------------------- protocol

struct Protocol {
  vector<array<int, 3>> setup;      // jtag_trst_n, jtag_tms, jtag_tdi per TCK cycle
  vector<string> captureInputs;     // ports a capture sets
  vector<string> captureOutputs;    // ports strobed in a capture
  map<string, int> idle;            // values before the setup
  map<string, int> held;            // values through the test after the setup
};

static Protocol makeProtocol(const Network &network) {
  Protocol protocol;
  // controller reset by TRST and by TMS, then SCAN_MODE (0010) into the instruction register
  for (int i = 0; i < 4; i++) protocol.setup.push_back({0, 1, 0});
  for (int i = 0; i < 5; i++) protocol.setup.push_back({1, 1, 0});
  for (int tms : {0, 1, 1, 0, 0}) protocol.setup.push_back({1, tms, 0});
  int instruction[4] = {0, 1, 0, 0};
  for (int bit = 0; bit < 4; bit++) protocol.setup.push_back({1, bit == 3, instruction[bit]});
  protocol.setup.push_back({1, 1, 0});
  for (int i = 0; i < 2; i++) protocol.setup.push_back({1, 0, 0});

  for (auto &pad : network.model->padIn) {
    const string &port = pad.port;
    if (port.rfind("lin_data[", 0) == 0 || port == "lin_valid" || port == "lin_frame" || port.rfind("spi_", 0) == 0)
      protocol.captureInputs.push_back(port);
  }
  auto portOrder = [](const string &a, const string &b) {
    auto split = [](const string &port) {
      size_t open = port.find('[');
      if (open == string::npos) return make_pair(port, -1);
      return make_pair(port.substr(0, open), atoi(port.c_str() + open + 1));
    };
    return split(a) < split(b);
  };
  sort(protocol.captureInputs.begin(), protocol.captureInputs.end(), portOrder);
  for (auto &pad : network.model->padOut) protocol.captureOutputs.push_back(pad.port);
  sort(protocol.captureOutputs.begin(), protocol.captureOutputs.end(), portOrder);

  for (auto &pad : network.model->padIn) protocol.idle[pad.port] = 0;
  protocol.idle["rst_n"] = 1;
  protocol.idle["spi_cs_n"] = 1;
  protocol.held = {{"rst_n", 1}, {"jtag_trst_n", 1}, {"jtag_tms", 0}, {"jtag_tdi", 0}, {"jtag_tck", 0}};
  return protocol;
}

// ---------------------------------------------------------------- stimulus of the setup and the chain test

struct Step {
  vector<pair<int, int>> inputs;  // net and value
  int strobe = -1;                // unload step number, or -1
};

struct Stimulus {
  vector<Step> steps;
  int setupEnd = 0;               // steps of the scan-mode entry
};

struct Bench {
  const Network &network;
  const Protocol &protocol;
  const vector<Chain> &chains;
  int longest = 0;
  vector<int> scanIn, scanOut;    // nets per chain
  Bench(const Network &n, const Protocol &p, const vector<Chain> &c) : network(n), protocol(p), chains(c) {
    for (auto &chain : chains) {
      longest = max(longest, chain.length);
      scanIn.push_back(n.net(chain.in));
      auto found = n.outIndex.find(chain.out);
      if (found == n.outIndex.end()) fail("no output pad " + chain.out);
      scanOut.push_back(n.model->padOut[found->second].net);
    }
  }
  vector<pair<int, int>> ports(const map<string, int> &values) const {
    vector<pair<int, int>> result;
    for (auto &item : values) result.push_back({network.net(item.first), item.second});
    return result;
  }
  void setup(Stimulus &stimulus) const {
    stimulus.steps.push_back({ports(protocol.idle)});
    for (auto &cycle : protocol.setup) {
      stimulus.steps.push_back({ports({{"jtag_trst_n", cycle[0]}, {"jtag_tms", cycle[1]}, {"jtag_tdi", cycle[2]}, {"jtag_tck", 0}})});
      stimulus.steps.push_back({ports({{"jtag_tck", 1}})});
    }
    stimulus.steps.push_back({ports(protocol.held)});
    stimulus.setupEnd = stimulus.steps.size();
  }
  // bit shifted in at a cycle of a load, position 1 first in the load strings
  int shiftBit(const vector<string> &load, int chain, int cycle) const {
    int length = chains[chain].length;
    int skip = longest - length;
    if (cycle < skip) return 0;
    return load[chain][length - 1 - (cycle - skip)] - '0';
  }
  // a load with test_mode high; strobes of the previous unload when unloadNumber >= 0
  void load(Stimulus &stimulus, const vector<string> &bits, bool strobe) const {
    vector<pair<int, int>> first = ports({{"test_mode", 1}, {"clk", 0}, {"lin_clk", 0}});
    for (int chain = 0; chain < (int)chains.size(); chain++) first.push_back({scanIn[chain], shiftBit(bits, chain, 0)});
    Step start{first};
    if (strobe) start.strobe = 0;
    stimulus.steps.push_back(start);
    for (int cycle = 0; cycle < longest; cycle++) {
      Step edge{ports({{"clk", 1}, {"lin_clk", 1}})};
      if (strobe) edge.strobe = cycle + 1;
      stimulus.steps.push_back(edge);
      vector<pair<int, int>> next = ports({{"clk", 0}, {"lin_clk", 0}});
      if (cycle + 1 < longest)
        for (int chain = 0; chain < (int)chains.size(); chain++) next.push_back({scanIn[chain], shiftBit(bits, chain, cycle + 1)});
      stimulus.steps.push_back({next});
    }
  }
};

// a strobe step s of an unload compares chain c where s < its length
static bool compared(const Bench &bench, int chain, int strobe) { return strobe >= 0 && strobe < bench.chains[chain].length; }

struct ChainResult {
  vector<Word> detected, possible, tapChanged;  // lanes per batch
};

// ---------------------------------------------------------------- capture frame

enum Source { GATE = 0, FREE = 1, FIXED = 2 };

struct Graph {
  int nodes = 0;
  vector<int> source;                 // per node
  vector<V> fixed;                    // per node, for fixed sources
  vector<int> netNode;                // per net
  vector<vector<int>> inputs;         // per gate
  vector<vector<int>> program;        // per gate (index into programs)
  vector<int> output, level, driverGate;
  vector<vector<pair<int, int>>> fanout;  // per node: gate and input
  vector<int> order;                  // gates by level
  vector<int> freeNodes;              // capture inputs then scan flop outputs
  vector<int> freeIndex;              // per node, or -1
  vector<int> captureGate, holdGate;  // per flop
  vector<int> enableGate;             // per instance (clock gates), or -1
  vector<vector<int>> observed;       // per domain: observation nodes
  vector<vector<int>> observedFlop;   // per domain: flop per observation node, or -1 for an output
  vector<int> observedPort;           // per output node in observation lists: output pad index
  vector<vector<char>> isObserved;    // per domain, per node
  int constantOne = -1;
  vector<int> cc0, cc1;
};

struct Site {
  int gate, pin;  // pin -1: the node's stem (gate holds the node)
};

static vector<Site> captureSites(const Model &model, const Network &network, const Graph &graph, const Fault &fault,
                                 const vector<int> &gateOfInst) {
  const Inst &inst = model.insts[fault.inst];
  const CellType &type = model.types[inst.type];
  int outputPin = inst.nets.size() - 1;
  vector<Site> sites;
  if (fault.pin == outputPin) {
    if (type.kind == ICG) return sites;
    sites.push_back({graph.netNode[inst.nets.back()], -1});
    return sites;
  }
  const string &pin = type.pins[fault.pin];
  switch (type.kind) {
    case COMB:
      sites.push_back({gateOfInst[fault.inst], fault.pin});
      break;
    case LATCH:
      if (pin == "D") sites.push_back({gateOfInst[fault.inst], 0});
      if (pin == "RESET_B") sites.push_back({gateOfInst[fault.inst], 1});
      break;
    case ICG:
      if (pin == "GATE") sites.push_back({graph.enableGate[fault.inst], 0});
      if (pin == "SCE") sites.push_back({graph.enableGate[fault.inst], 1});
      break;
    case SDFF: {
      int flop = network.flopOfInst[fault.inst];
      if (graph.captureGate[flop] < 0) break;
      if (pin == "D") sites.push_back({graph.captureGate[flop], 3});
      if (pin == "SCD") sites.push_back({graph.captureGate[flop], 4});
      if (pin == "SCE") sites.push_back({graph.captureGate[flop], 2});
      if (pin == "RESET_B") {
        sites.push_back({graph.captureGate[flop], 0});
        sites.push_back({graph.holdGate[flop], 0});
      }
      break;
    }
    default:
      break;
  }
  return sites;
}

static const vector<int> CAPTURE_PROGRAM = {1, 2, 4, AND, 2, NOT, 3, AND, OR, AND, 1, NOT, 5, AND, OR, 0, AND};
static const vector<int> HOLD_PROGRAM = {0, 1, AND};
static const vector<int> LATCH_PROGRAM = {0, 1, AND};
static const vector<int> ENABLE_PROGRAM = {0, 1, OR};

struct GraphBuild {
  Graph graph;
  vector<int> gateOfInst;
  vector<int> unobservedFlops;  // flops whose capture is not modelled
};

static GraphBuild buildGraph(const Model &model, const Network &network, const Protocol &protocol,
                             const map<int, V> &setupState) {
  GraphBuild build;
  Graph &graph = build.graph;
  int nets = model.netNames.size();
  graph.netNode.resize(nets);
  for (int net = 0; net < nets; net++) graph.netNode[net] = graph.nodes++;
  auto newNode = [&]() { return graph.nodes++; };
  graph.constantOne = newNode();
  graph.source.assign(graph.nodes, GATE);
  graph.fixed.assign(graph.nodes, V{});
  auto grow = [&]() {
    graph.source.resize(graph.nodes, GATE);
    graph.fixed.resize(graph.nodes, V{});
  };
  graph.source[graph.constantOne] = FIXED;
  graph.fixed[graph.constantOne] = constant(1);

  // sources: undriven and memory outputs unknown, pads by the protocol, flops
  set<string> free(protocol.captureInputs.begin(), protocol.captureInputs.end());
  for (int net = 0; net < nets; net++) {
    int driver = model.driver[net];
    if (driver == -1 || driver == -3) {
      graph.source[net] = FIXED;
      graph.fixed[net] = V{};
    } else if (driver == -2) {
      const string &port = model.padIn[model.padOfNet[net]].port;
      if (free.count(port)) {
        graph.source[net] = FREE;
      } else {
        graph.source[net] = FIXED;
        auto held = protocol.held.find(port);
        graph.fixed[net] = held != protocol.held.end() ? constant(held->second) : constant(0);
      }
    }
  }
  vector<int> freePads;
  for (auto &port : protocol.captureInputs) freePads.push_back(graph.netNode[network.net(port)]);
  graph.freeNodes = freePads;
  graph.captureGate.assign(network.flops.size(), -1);
  graph.holdGate.assign(network.flops.size(), -1);
  for (int flop = 0; flop < (int)network.flops.size(); flop++) {
    int inst = network.flops[flop];
    int q = model.insts[inst].nets.back();
    if (kindOf(model, inst) == SDFF) {
      graph.source[q] = FREE;
      graph.freeNodes.push_back(q);
    } else {
      graph.source[q] = FIXED;
      auto found = setupState.find(inst);
      graph.fixed[q] = found != setupState.end() ? found->second : V{};
    }
  }
  graph.freeIndex.assign(graph.nodes, -1);
  for (int index = 0; index < (int)graph.freeNodes.size(); index++) graph.freeIndex[graph.freeNodes[index]] = index;

  // gates
  auto addGate = [&](const vector<int> &inputs, const vector<int> &program, int output) {
    int gate = graph.inputs.size();
    graph.inputs.push_back(inputs);
    graph.program.push_back(program);
    graph.output.push_back(output);
    return gate;
  };
  build.gateOfInst.assign(model.insts.size(), -1);
  graph.enableGate.assign(model.insts.size(), -1);
  for (int index = 0; index < (int)model.insts.size(); index++) {
    const Inst &inst = model.insts[index];
    const CellType &type = model.types[inst.type];
    vector<int> inputs(inst.nets.begin(), inst.nets.end() - 1);
    if (type.kind == COMB || type.kind == TIE) {
      build.gateOfInst[index] = addGate(inputs, type.program, inst.nets.back());
    } else if (type.kind == LATCH) {
      build.gateOfInst[index] = addGate({inst.nets[0], inst.nets[2]}, LATCH_PROGRAM, inst.nets.back());
    } else if (type.kind == ICG) {
      // clocks are low before the pulse, so the gated clock is low and the enable latch open
      graph.source[inst.nets.back()] = FIXED;
      graph.fixed[inst.nets.back()] = constant(0);
      int enable = newNode();
      grow();
      graph.enableGate[index] = addGate({inst.nets[0], inst.nets[1]}, ENABLE_PROGRAM, enable);
    }
  }
  for (int flop = 0; flop < (int)network.flops.size(); flop++) {
    int inst = network.flops[flop];
    if (kindOf(model, inst) != SDFF) continue;
    const Inst &cell = model.insts[inst];
    int domain = network.domain[flop];
    if ((domain != 0 && domain != 1) || network.inverted[flop]) {
      build.unobservedFlops.push_back(flop);
      continue;
    }
    int gate = network.gateOf[flop];
    int enable = gate >= 0 ? graph.output[graph.enableGate[gate]] : graph.constantOne;
    int capture = newNode(), hold = newNode();
    grow();
    graph.captureGate[flop] = addGate({cell.nets[3], enable, cell.nets[2], cell.nets[0], cell.nets[1], cell.nets[5]},
                                      CAPTURE_PROGRAM, capture);
    graph.holdGate[flop] = addGate({cell.nets[3], cell.nets[5]}, HOLD_PROGRAM, hold);
  }
  graph.freeIndex.resize(graph.nodes, -1);

  // levels
  int gates = graph.inputs.size();
  graph.driverGate.assign(graph.nodes, -1);
  for (int gate = 0; gate < gates; gate++) {
    int out = graph.output[gate];
    if (graph.source[out] != GATE) fail("capture frame: gate drives a source node");
    graph.driverGate[out] = gate;
  }
  graph.fanout.assign(graph.nodes, {});
  for (int gate = 0; gate < gates; gate++)
    for (int pin = 0; pin < (int)graph.inputs[gate].size(); pin++) graph.fanout[graph.inputs[gate][pin]].push_back({gate, pin});
  graph.level.assign(gates, -1);
  vector<int> pending(gates, 0), ready;
  for (int gate = 0; gate < gates; gate++) {
    for (int input : graph.inputs[gate]) pending[gate] += graph.driverGate[input] >= 0;
    if (!pending[gate]) ready.push_back(gate);
  }
  for (size_t head = 0; head < ready.size(); head++) {
    int gate = ready[head];
    int level = 0;
    for (int input : graph.inputs[gate])
      if (graph.driverGate[input] >= 0) level = max(level, graph.level[graph.driverGate[input]] + 1);
    graph.level[gate] = level;
    graph.order.push_back(gate);
    for (auto &load : graph.fanout[graph.output[gate]])
      if (--pending[load.first] == 0) ready.push_back(load.first);
  }
  if ((int)graph.order.size() != gates) fail("capture frame has a loop");
  stable_sort(graph.order.begin(), graph.order.end(), [&](int a, int b) { return graph.level[a] < graph.level[b]; });

  // observation points per capture clock, outputs strobed before the pulse
  graph.observed.assign(2, {});
  graph.observedFlop.assign(2, {});
  graph.isObserved.assign(2, vector<char>(graph.nodes, 0));
  graph.observedPort.assign(graph.nodes, -1);
  for (int domain = 0; domain < 2; domain++) {
    for (int flop = 0; flop < (int)network.flops.size(); flop++) {
      if (graph.captureGate[flop] < 0) continue;
      int node = graph.output[network.domain[flop] == domain ? graph.captureGate[flop] : graph.holdGate[flop]];
      graph.observed[domain].push_back(node);
      graph.observedFlop[domain].push_back(flop);
    }
    for (int pad = 0; pad < (int)model.padOut.size(); pad++) {
      int node = graph.netNode[model.padOut[pad].net];
      graph.observed[domain].push_back(node);
      graph.observedFlop[domain].push_back(-1);
      graph.observedPort[node] = pad;
    }
    for (int node : graph.observed[domain]) graph.isObserved[domain][node] = 1;
  }
  return build;
}

// good values of a batch of 64 patterns; free values per free node
static void simulate(const Graph &graph, const vector<V> &freeValues, vector<V> &value) {
  value.assign(graph.nodes, V{});
  for (int node = 0; node < graph.nodes; node++)
    if (graph.source[node] == FIXED) value[node] = graph.fixed[node];
  for (int index = 0; index < (int)graph.freeNodes.size(); index++) value[graph.freeNodes[index]] = freeValues[index];
  V in[8];
  for (int gate : graph.order) {
    const vector<int> &inputs = graph.inputs[gate];
    for (int pin = 0; pin < (int)inputs.size(); pin++) in[pin] = value[inputs[pin]];
    value[graph.output[gate]] = run(graph.program[gate], in);
  }
}

// SCOAP controllability of the capture frame
static void controllability(Graph &graph) {
  const int INF = 1 << 28;
  graph.cc0.assign(graph.nodes, INF);
  graph.cc1.assign(graph.nodes, INF);
  for (int node = 0; node < graph.nodes; node++) {
    if (graph.source[node] == FREE) graph.cc0[node] = graph.cc1[node] = 1;
    if (graph.source[node] == FIXED) {
      if (graph.fixed[node].zero & 1) graph.cc0[node] = 0;
      if (graph.fixed[node].one & 1) graph.cc1[node] = 0;
    }
  }
  for (int gate : graph.order) {
    const vector<int> &inputs = graph.inputs[gate];
    int count = inputs.size();
    Word table = truth(graph.program[gate], count);
    int best[2] = {INF, INF};
    for (int row = 0; row < (1 << count); row++) {
      long cost = 1;
      for (int pin = 0; pin < count; pin++) cost += (row >> pin & 1) ? graph.cc1[inputs[pin]] : graph.cc0[inputs[pin]];
      int out = table >> row & 1;
      if (cost < best[out]) best[out] = cost;
    }
    graph.cc0[graph.output[gate]] = min(best[0], INF);
    graph.cc1[graph.output[gate]] = min(best[1], INF);
  }
}

// ---------------------------------------------------------------- fault simulation of the capture frame

struct Propagator {
  const Graph &graph;
  vector<V> faulty;
  vector<int> stamp, queued;
  int epoch = 0;
  vector<vector<int>> buckets;
  int maxLevel = 0;
  Propagator(const Graph &g) : graph(g) {
    faulty.assign(g.nodes, V{});
    stamp.assign(g.nodes, 0);
    queued.assign(g.inputs.size(), 0);
    for (int gate : g.order) maxLevel = max(maxLevel, g.level[gate]);
    buckets.assign(maxLevel + 1, {});
  }
  // lanes where an observation point differs: detected (both known) and possible (faulty unknown)
  void run(const vector<V> &good, const vector<Site> &sites, int stuck, int domain, Word &detected, Word &possible) {
    epoch++;
    detected = possible = 0;
    const vector<char> &observed = graph.isObserved[domain];
    auto note = [&](int node, V value) {
      faulty[node] = value;
      stamp[node] = epoch;
      if (observed[node]) {
        V g = good[node];
        detected |= (g.one & value.zero) | (g.zero & value.one);
        possible |= (g.one | g.zero) & ~(value.one | value.zero);
      }
      for (auto &load : graph.fanout[node])
        if (queued[load.first] != epoch) {
          queued[load.first] = epoch;
          buckets[graph.level[load.first]].push_back(load.first);
        }
    };
    int lowest = maxLevel + 1;
    for (auto &site : sites) {
      if (site.pin < 0) {
        V value = constant(stuck);
        if (!same(value, good[site.gate])) note(site.gate, value);
        int driver = graph.driverGate[site.gate];
        (void)driver;
      } else if (queued[site.gate] != epoch) {
        queued[site.gate] = epoch;
        buckets[graph.level[site.gate]].push_back(site.gate);
      }
    }
    lowest = 0;
    V in[8];
    for (int level = lowest; level <= maxLevel; level++) {
      auto &bucket = buckets[level];
      for (size_t index = 0; index < bucket.size(); index++) {
        int gate = bucket[index];
        const vector<int> &inputs = graph.inputs[gate];
        for (int pin = 0; pin < (int)inputs.size(); pin++) {
          int node = inputs[pin];
          in[pin] = stamp[node] == epoch ? faulty[node] : good[node];
        }
        for (auto &site : sites)
          if (site.pin >= 0 && site.gate == gate) in[site.pin] = constant(stuck);
        int out = graph.output[gate];
        bool stem = false;
        for (auto &site : sites) stem |= site.pin < 0 && site.gate == out;
        if (stem) continue;
        V value = ::run(graph.program[gate], in);
        if (!same(value, good[out])) note(out, value);
      }
      bucket.clear();
    }
  }
};

// ---------------------------------------------------------------- test generation

enum Outcome { FOUND, EXHAUSTED, ABORTED };

struct Podem {
  const Graph &graph;
  vector<char> good, faulty, baseGood;  // 0, 1, 2 unknown
  struct Change {
    int node;
    char good, faulty;
  };
  vector<Change> trail;
  vector<vector<int>> buckets;
  vector<int> queued;
  int epoch = 0, maxLevel = 0;
  vector<Site> sites;
  int stuck = 0, domain = 0, siteNet = -1;
  long backtracks = 0;
  vector<int> cone;          // gates in the fault's forward cone
  vector<int> coneMark;
  int coneEpoch = 0;

  Podem(const Graph &g) : graph(g) {
    for (int gate : g.order) maxLevel = max(maxLevel, g.level[gate]);
    buckets.assign(maxLevel + 1, {});
    queued.assign(g.inputs.size(), 0);
    coneMark.assign(g.inputs.size(), 0);
    vector<V> value(g.nodes);
    vector<V> freeValues(g.freeNodes.size(), V{});
    simulate(g, freeValues, value);
    baseGood.resize(g.nodes);
    for (int node = 0; node < g.nodes; node++) baseGood[node] = (value[node].one & 1) ? 1 : (value[node].zero & 1) ? 0 : 2;
    good = baseGood;
    faulty = baseGood;
  }
  static V scalar(char value) { return value == 0 ? V{0, 1} : value == 1 ? V{1, 0} : V{0, 0}; }
  static char unscalar(V value) { return (value.one & 1) ? 1 : (value.zero & 1) ? 0 : 2; }
  bool isStem(int node) const {
    for (auto &site : sites)
      if (site.pin < 0 && site.gate == node) return true;
    return false;
  }
  void set(int node, char g, char f) {
    if (good[node] == g && faulty[node] == f) return;
    trail.push_back({node, good[node], faulty[node]});
    good[node] = g;
    faulty[node] = f;
    for (auto &load : graph.fanout[node])
      if (queued[load.first] != epoch) {
        queued[load.first] = epoch;
        buckets[graph.level[load.first]].push_back(load.first);
      }
  }
  void evaluateGate(int gate, char &g, char &f) {
    const vector<int> &inputs = graph.inputs[gate];
    V in[8], inFaulty[8];
    for (int pin = 0; pin < (int)inputs.size(); pin++) {
      in[pin] = scalar(good[inputs[pin]]);
      inFaulty[pin] = scalar(faulty[inputs[pin]]);
    }
    for (auto &site : sites)
      if (site.pin >= 0 && site.gate == gate) inFaulty[site.pin] = scalar(stuck);
    g = unscalar(::run(graph.program[gate], in));
    f = unscalar(::run(graph.program[gate], inFaulty));
  }
  void propagate() {
    for (int level = 0; level <= maxLevel; level++) {
      auto &bucket = buckets[level];
      for (size_t index = 0; index < bucket.size(); index++) {
        int gate = bucket[index];
        char g, f;
        evaluateGate(gate, g, f);
        int out = graph.output[gate];
        if (isStem(out)) f = stuck;
        set(out, g, f);
      }
      bucket.clear();
    }
    epoch++;
  }
  void undo(size_t mark) {
    while (trail.size() > mark) {
      Change change = trail.back();
      trail.pop_back();
      good[change.node] = change.good;
      faulty[change.node] = change.faulty;
    }
  }
  void assign(int node, char value) {
    epoch++;
    set(node, value, isStem(node) ? (char)stuck : value);
    propagate();
  }
  void assignMany(const vector<pair<int, char>> &values) {
    epoch++;
    for (auto &item : values) set(item.first, item.second, isStem(item.first) ? (char)stuck : item.second);
    propagate();
  }
  void start(const vector<Site> &faultSites, int faultStuck, int faultDomain, int net) {
    sites = faultSites;
    stuck = faultStuck;
    domain = faultDomain;
    siteNet = net;
    backtracks = 0;
    epoch++;
    for (auto &site : sites) {
      if (site.pin < 0) {
        set(site.gate, good[site.gate], stuck);
      } else if (queued[site.gate] != epoch) {
        queued[site.gate] = epoch;
        buckets[graph.level[site.gate]].push_back(site.gate);
      }
    }
    propagate();
    // forward cone of the fault
    coneEpoch++;
    cone.clear();
    vector<int> nodes;
    for (auto &site : sites) {
      if (site.pin < 0) nodes.push_back(site.gate);
      else if (coneMark[site.gate] != coneEpoch) {
        coneMark[site.gate] = coneEpoch;
        cone.push_back(site.gate);
        nodes.push_back(graph.output[site.gate]);
      }
    }
    for (size_t head = 0; head < nodes.size(); head++)
      for (auto &load : graph.fanout[nodes[head]])
        if (coneMark[load.first] != coneEpoch) {
          coneMark[load.first] = coneEpoch;
          cone.push_back(load.first);
          nodes.push_back(graph.output[load.first]);
        }
  }
  bool detected() const {
    for (int gate : cone) {
      int out = graph.output[gate];
      if (graph.isObserved[domain][out] && good[out] != 2 && faulty[out] != 2 && good[out] != faulty[out]) return true;
    }
    for (auto &site : sites)
      if (site.pin < 0 && graph.isObserved[domain][site.gate] && good[site.gate] != 2 && good[site.gate] != stuck) return true;
    return false;
  }
  // an objective: node and value; false when the fault can no longer be detected here
  bool objective(int &node, char &value) {
    char activation = good[siteNet];
    if (activation == stuck) return false;
    if (activation == 2) {
      node = siteNet;
      value = !stuck;
      return unassignedSource(node) >= 0;
    }
    // D-frontier, most advanced first, among gates with a free input behind an unknown input
    vector<int> frontier;
    for (int gate : cone) {
      int out = graph.output[gate];
      if (good[out] != 2 && faulty[out] != 2) continue;
      frontier.push_back(gate);
    }
    sort(frontier.begin(), frontier.end(), [&](int a, int b) { return graph.level[a] > graph.level[b]; });
    for (int gate : frontier)
      if (frontierObjective(gate, node, value)) return true;
    // no completion found: branch on any free node that can still change a frontier gate
    for (int gate : frontier)
      for (int input : graph.inputs[gate])
        if (good[input] == 2 || faulty[input] == 2) {
          int source = unassignedSource(input);
          if (source >= 0) {
            node = source;
            value = 0;
            return true;
          }
        }
    return false;
  }
  bool frontierObjective(int gate, int &node, char &value) {
    int best = -1;
    int bestNode = -1;
    char bestValue = 0;
    {
      const vector<int> &inputs = graph.inputs[gate];
      bool difference = false;
      vector<int> unknown;
      for (int pin = 0; pin < (int)inputs.size(); pin++) {
        int input = inputs[pin];
        bool siteHere = false;
        for (auto &site : sites) siteHere |= site.pin == pin && site.gate == gate;
        char g = good[input], f = siteHere ? (char)stuck : faulty[input];
        if (g != 2 && f != 2 && g != f) difference = true;
        if (g == 2 && !siteHere) unknown.push_back(pin);
      }
      if (!difference || unknown.empty()) return false;
      // a completion of the unknown inputs that passes the difference
      int count = unknown.size();
      for (int row = 0; row < (1 << count); row++) {
        V in[8], inFaulty[8];
        for (int pin = 0; pin < (int)inputs.size(); pin++) {
          in[pin] = scalar(good[inputs[pin]]);
          inFaulty[pin] = scalar(faulty[inputs[pin]]);
        }
        for (int k = 0; k < count; k++) {
          in[unknown[k]] = scalar(row >> k & 1);
          if (faulty[inputs[unknown[k]]] == 2) inFaulty[unknown[k]] = scalar(row >> k & 1);
        }
        for (auto &site : sites)
          if (site.pin >= 0 && site.gate == gate) inFaulty[site.pin] = scalar(stuck);
        char g = unscalar(::run(graph.program[gate], in)), f = unscalar(::run(graph.program[gate], inFaulty));
        if (g != 2 && f != 2 && g != f) {
          for (int k = 0; k < count && best < 0; k++)
            if (unassignedSource(inputs[unknown[k]]) >= 0) {
              best = gate;
              bestNode = inputs[unknown[k]];
              bestValue = row >> k & 1;
            }
          if (best >= 0) break;
        }
      }
    }
    if (best < 0) return false;
    node = bestNode;
    value = bestValue;
    return true;
  }
  // an unassigned free node behind an unknown node, found breadth first
  vector<int> searchMark;
  int searchEpoch = 0;
  int unassignedSource(int start) {
    if (searchMark.empty()) searchMark.assign(graph.nodes, 0);
    searchEpoch++;
    vector<int> nodes = {start};
    searchMark[start] = searchEpoch;
    for (size_t head = 0; head < nodes.size(); head++) {
      int node = nodes[head];
      if (good[node] != 2 && faulty[node] != 2) continue;
      if (graph.source[node] == FREE) {
        if (good[node] == 2) return node;
        continue;
      }
      int gate = graph.driverGate[node];
      if (gate < 0) continue;
      for (int input : graph.inputs[gate])
        if (searchMark[input] != searchEpoch) {
          searchMark[input] = searchEpoch;
          nodes.push_back(input);
        }
    }
    return -1;
  }
  // from an objective back to a capture input or scan flop
  bool backtrace(int &node, char &value) {
    for (int steps = 0; steps < 100000; steps++) {
      if (graph.source[node] == FREE) return good[node] == 2;
      int gate = graph.driverGate[node];
      if (gate < 0) return false;
      const vector<int> &inputs = graph.inputs[gate];
      vector<int> unknown;
      for (int pin = 0; pin < (int)inputs.size(); pin++)
        if (good[inputs[pin]] == 2) unknown.push_back(pin);
      if (unknown.empty()) return false;
      V in[8];
      for (int pin = 0; pin < (int)inputs.size(); pin++) in[pin] = scalar(good[inputs[pin]]);
      int chosen = -1, chosenValue = 0;
      long chosenCost = 1L << 40;
      for (int pin : unknown)
        for (int b = 0; b < 2; b++) {
          V saved = in[pin];
          in[pin] = scalar(b);
          char out = unscalar(::run(graph.program[gate], in));
          in[pin] = saved;
          long cost = b ? graph.cc1[inputs[pin]] : graph.cc0[inputs[pin]];
          if (out == value && cost < chosenCost) {
            chosen = pin;
            chosenValue = b;
            chosenCost = cost;
          }
        }
      if (chosen < 0) {
        int count = unknown.size();
        long bestTotal = 1L << 40;
        for (int row = 0; row < (1 << count); row++) {
          for (int k = 0; k < count; k++) in[unknown[k]] = scalar(row >> k & 1);
          if (unscalar(::run(graph.program[gate], in)) != value) continue;
          long total = 0, hardest = -1;
          int hardestPin = -1;
          for (int k = 0; k < count; k++) {
            long cost = (row >> k & 1) ? graph.cc1[inputs[unknown[k]]] : graph.cc0[inputs[unknown[k]]];
            total += cost;
            if (cost > hardest) {
              hardest = cost;
              hardestPin = k;
            }
          }
          if (total < bestTotal) {
            bestTotal = total;
            chosen = unknown[hardestPin];
            chosenValue = row >> hardestPin & 1;
          }
        }
        for (int k = 0; k < count; k++) in[unknown[k]] = V{0, 0};
      }
      if (chosen < 0) return false;
      node = inputs[chosen];
      value = chosenValue;
    }
    return false;
  }
  Outcome search(long limit) {
    struct Decision {
      int node;
      char value;
      bool flipped;
      size_t mark;
    };
    vector<Decision> decisions;
    while (true) {
      if (detected()) return FOUND;
      int node;
      char value;
      bool ok = objective(node, value);
      if (ok && !backtrace(node, value)) {
        node = unassignedSource(node);
        value = 0;
        ok = node >= 0;
      }
      if (ok) {
        decisions.push_back({node, value, false, trail.size()});
        assign(node, value);
        continue;
      }
      while (!decisions.empty() && decisions.back().flipped) {
        undo(decisions.back().mark);
        decisions.pop_back();
      }
      if (decisions.empty()) return EXHAUSTED;
      if (++backtracks > limit) return ABORTED;
      Decision &last = decisions.back();
      undo(last.mark);
      last.flipped = true;
      last.value = !last.value;
      assign(last.node, last.value);
    }
  }
  void reset() {
    undo(0);
    sites.clear();
  }
};

// ---------------------------------------------------------------- classes

enum Class {
  DETECTED_CAPTURE, DETECTED_CHAIN, POSSIBLE, TIED, UNOBSERVABLE, TAP_ONLY, LATCH_OPEN, REDUNDANT, ABORTED_SEARCH,
  UNRESOLVED_SHIFT, CLASSES
};
static const char *CLASS_NAMES[CLASSES] = {"detected-capture", "detected-chain", "possible", "untestable-tied",
                                           "untestable-unobservable", "untestable-tap", "untestable-latch-open",
                                           "redundant", "aborted", "unresolved-shift"};

struct Pattern {
  int domain;                  // 0 clk, 1 lin_clk
  vector<char> values;         // per free node: 0, 1
};

struct Options {
  string model, chains, patterns, report, faults, sample, part;
  int threads = 8, randomWords = 64, secondary = 100, sampleCount = 100, sampleUndetected = 5;
  long backtracks = 1000, secondaryBacktracks = 20;
  unsigned long seed = 1;
};

#include <chrono>
static double seconds() {
  static auto start = chrono::steady_clock::now();
  return chrono::duration<double>(chrono::steady_clock::now() - start).count();
}

static uint64_t nextRandom(uint64_t &state) {
  state ^= state << 13;
  state ^= state >> 7;
  state ^= state << 17;
  return state;
}

template <typename Work>
static void parallel(int threads, int items, Work work) {
  atomic<int> next(0);
  vector<thread> pool;
  for (int t = 0; t < threads; t++)
    pool.emplace_back([&, t]() {
      for (int item = next++; item < items; item = next++) work(t, item);
    });
  for (auto &worker : pool) worker.join();
}

static string unitOf(const string &name) {
  size_t first = name.find('.');
  if (first == string::npos) return "(none in the name)";
  size_t second = name.find('.', first + 1);
  string unit = second == string::npos ? name.substr(0, first) : name.substr(first + 1, second - first - 1);
  size_t bracket = unit.find('[');
  if (bracket != string::npos) unit = unit.substr(0, bracket);
  if (unit.rfind("u_", 0) != 0 && unit.rfind("g_", 0) != 0) return name.substr(0, first);
  return unit;
}

int main(int argc, char **argv) {
  Options options;
  seconds();
  for (int index = 1; index < argc; index++) {
    string arg = argv[index];
    auto value = [&]() -> string {
      if (index + 1 >= argc) fail(arg + " needs a value");
      return argv[++index];
    };
    if (arg == "--model") options.model = value();
    else if (arg == "--chains") options.chains = value();
    else if (arg == "--patterns") options.patterns = value();
    else if (arg == "--report") options.report = value();
    else if (arg == "--faults") options.faults = value();
    else if (arg == "--sample") options.sample = value();
    else if (arg == "--part") options.part = value();
    else if (arg == "--sample-count") options.sampleCount = atoi(value().c_str());
    else if (arg == "--sample-undetected") options.sampleUndetected = atoi(value().c_str());
    else if (arg == "--threads") options.threads = atoi(value().c_str());
    else if (arg == "--seed") options.seed = strtoul(value().c_str(), nullptr, 10);
    else if (arg == "--backtracks") options.backtracks = atol(value().c_str());
    else if (arg == "--random-words") options.randomWords = atoi(value().c_str());
    else if (arg == "--secondary") options.secondary = atoi(value().c_str());
    else fail("unknown option " + arg);
  }
  if (options.model.empty() || options.chains.empty() || options.patterns.empty() || options.report.empty() ||
      options.faults.empty())
    fail("give --model, --chains, --patterns, --report and --faults");
  if (options.threads < 1 || options.seed == 0) fail("--threads and --seed must be positive");

  Model model = readModel(options.model);
  vector<Chain> chains = readChains(options.chains);
  Network network = buildNetwork(model);
  Protocol protocol = makeProtocol(network);
  Bench bench(network, protocol, chains);
  map<string, int> instIndex;
  for (int index = 0; index < (int)model.insts.size(); index++) instIndex[model.insts[index].name] = index;
  int positions = 0;
  for (auto &chain : chains)
    for (auto &element : chain.elements) {
      auto found = instIndex.find(element.name);
      if (found == instIndex.end()) fail("chain element " + element.name + " is not in the netlist");
      Kind kind = kindOf(model, found->second);
      if ((element.kind == "flop") != (kind == SDFF)) fail("chain element " + element.name + " has the wrong cell kind");
      if (element.kind == "flop") {
        chain.flops.push_back(found->second);
        positions++;
      }
    }
  int scanFlops = 0;
  for (int flop : network.flops) scanFlops += kindOf(model, flop) == SDFF;
  if (positions != scanFlops) fail("the chains hold " + to_string(positions) + " of " + to_string(scanFlops) + " scan flops");
  fprintf(stderr, "model %s: %zu cells, %zu flops (%d scan), %zu memories, %zu chains of up to %d\n", model.top.c_str(),
          model.insts.size(), network.flops.size(), scanFlops, model.macroNames.size(), chains.size(), bench.longest);

  // scan-mode entry and chain test on the good machine
  vector<string> chainLoad(chains.size()), fill(chains.size());
  for (int chain = 0; chain < (int)chains.size(); chain++) {
    for (int position = 1; position <= chains[chain].length; position++) chainLoad[chain] += ((position - 1) / 2 % 2) ? '1' : '0';
    fill[chain] = string(chains[chain].length, '0');
  }
  Stimulus stimulus;
  bench.setup(stimulus);
  bench.load(stimulus, chainLoad, false);
  bench.load(stimulus, fill, true);

  SeqSim goodSim(model, network);
  map<int, V> setupState;
  // values each net takes on the good machine: a fault whose net never leaves the stuck value cannot act
  vector<char> seenZero(model.netNames.size(), 0), seenOne(model.netNames.size(), 0);
  vector<char> shiftZero(model.netNames.size(), 0), shiftOne(model.netNames.size(), 0);
  vector<vector<V>> goodStrobes;  // per strobe step, per chain
  for (int index = 0; index < (int)stimulus.steps.size(); index++) {
    goodSim.step(stimulus.steps[index].inputs);
    for (int net = 0; net < (int)model.netNames.size(); net++) {
      bool zero = goodSim.value[net].zero & 1, one = goodSim.value[net].one & 1;
      seenZero[net] |= zero || !one;
      seenOne[net] |= one || !zero;
      if (index >= stimulus.setupEnd) {
        shiftZero[net] |= zero || !one;
        shiftOne[net] |= one || !zero;
      }
    }
    if (index + 1 == stimulus.setupEnd)
      for (int flop : network.flops)
        if (kindOf(model, flop) == DFF) {
          V q = goodSim.value[model.insts[flop].nets.back()];
          setupState[flop] = (q.one & 1) ? constant(1) : (q.zero & 1) ? constant(0) : V{};
        }
    if (stimulus.steps[index].strobe >= 0) {
      vector<V> strobe;
      for (int chain = 0; chain < (int)chains.size(); chain++) strobe.push_back(goodSim.value[bench.scanOut[chain]]);
      goodStrobes.push_back(strobe);
    }
  }
  int unknownTap = 0;
  for (auto &item : setupState) unknownTap += !(item.second.one | item.second.zero);
  for (int chain = 0; chain < (int)chains.size(); chain++) {
    int length = chains[chain].length;
    for (int strobe = 0; strobe < length; strobe++) {
      V seen = goodStrobes[strobe][chain];
      char expected = chainLoad[chain][length - 1 - strobe];
      char got = (seen.one & 1) ? '1' : (seen.zero & 1) ? '0' : 'x';
      if (got != expected)
        fail("chain test on the good machine: chain " + to_string(chain) + " strobe " + to_string(strobe) + " read " + got +
             ", loaded " + expected);
    }
  }
  fprintf(stderr, "scan-mode entry: %zu TAP flops, %d unknown after it; chain test unloads what it loaded\n",
          setupState.size(), unknownTap);

  // faults and their classes of equivalence
  FaultSet faults = buildFaults(model);
  int classCount = faults.classes.size();
  fprintf(stderr, "faults: %zu on standard-cell pins, %d after collapsing\n", faults.all.size(), classCount);

  // cones that the entry and the shift depend on
  auto closure = [&](const vector<int> &sinks) {
    vector<char> inCone(model.insts.size(), 0);
    vector<int> nets = sinks;
    vector<char> seen(model.netNames.size(), 0);
    for (size_t head = 0; head < nets.size(); head++) {
      int net = nets[head];
      if (seen[net]) continue;
      seen[net] = 1;
      int driver = model.driver[net];
      if (driver < 0) continue;
      Kind kind = kindOf(model, driver);
      if (kind == SDFF || kind == DFF) continue;
      inCone[driver] = 1;
      const Inst &inst = model.insts[driver];
      for (int pin = 0; pin + 1 < (int)inst.nets.size(); pin++) nets.push_back(inst.nets[pin]);
    }
    return inCone;
  };
  vector<int> shiftSinks, enableSinks;
  for (int index = 0; index < (int)model.insts.size(); index++) {
    const Inst &inst = model.insts[index];
    Kind kind = kindOf(model, index);
    if (kind == SDFF) {
      for (int pin : {1, 2, 3, 4}) shiftSinks.push_back(inst.nets[pin]);
      enableSinks.push_back(inst.nets[2]);
    } else if (kind == DFF || kind == LATCH || kind == ICG) {
      for (int pin = 0; pin + 1 < (int)inst.nets.size(); pin++) shiftSinks.push_back(inst.nets[pin]);
      if (kind == ICG) {
        enableSinks.push_back(inst.nets[0]);
        enableSinks.push_back(inst.nets[1]);
      }
    }
  }
  for (int net : bench.scanOut) shiftSinks.push_back(net);
  vector<char> shiftCone = closure(shiftSinks), enableCone = closure(enableSinks);
  vector<int> tapSinks;
  for (int index = 0; index < (int)model.insts.size(); index++)
    if (kindOf(model, index) == DFF)
      for (int pin = 0; pin + 1 < (int)model.insts[index].nets.size(); pin++) tapSinks.push_back(model.insts[index].nets[pin]);
  vector<char> tapCone = closure(tapSinks);
  // 0: no effect on entry or shift, 1: entry or shift, 2: also the scan enable
  vector<int> shiftGroup(classCount, 0);
  for (int index = 0; index < classCount; index++) {
    const Fault &fault = faults.all[faults.classes[index]];
    Kind kind = kindOf(model, fault.inst);
    const string &pin = model.types[model.insts[fault.inst].type].pins[fault.pin];
    // the TAP's faults can leave scan mode off, and then every flop takes its functional input
    bool enable = enableCone[fault.inst] || tapCone[fault.inst] || kind == DFF || (kind == SDFF && pin == "SCE") ||
                  (kind == ICG && pin != "CLK" && pin != "GCLK");
    bool shift = shiftCone[fault.inst] || kind == DFF || kind == LATCH || kind == ICG || (kind == SDFF && pin != "D");
    shiftGroup[index] = enable ? 2 : shift ? 1 : 0;
  }
  vector<int> shiftOrder;
  for (int index : network.order)
    if (shiftCone[index]) shiftOrder.push_back(index);

  // one fault traced through the entry, for diagnosis
  if (getenv("ATPG_TRACE")) {
    istringstream spec(getenv("ATPG_TRACE"));
    string name, pinName;
    int stuck, start;
    spec >> name >> pinName >> stuck >> start;
    int inst = instIndex.at(name);
    const CellType &type = model.types[model.insts[inst].type];
    int pin = find(type.pins.begin(), type.pins.end(), pinName) - type.pins.begin();
    SeqSim sim(model, network);
    if (start >= 0) sim.initial(start);
    sim.hook(inst, {pin, stuck, ALL});
    auto show = [&](V v) { return (v.one & 1) ? '1' : (v.zero & 1) ? '0' : 'x'; };
    for (int index = 0; index < (int)stimulus.steps.size(); index++) {
      sim.step(stimulus.steps[index].inputs);
      if (index < stimulus.setupEnd + 2 || index % 100 == 0 || (getenv("ATPG_TRACE_FROM") && index >= atoi(getenv("ATPG_TRACE_FROM")))) {
        string tap, good;
        for (auto &item : setupState) tap += show(sim.value[model.insts[item.first].nets.back()]);
        string extra;
        if (getenv("ATPG_TRACE_NETS")) {
          istringstream names(getenv("ATPG_TRACE_NETS"));
          string net;
          while (names >> net)
            for (int i = 0; i < (int)model.netNames.size(); i++)
              if (model.netNames[i] == net) extra += string(" ") + show(sim.value[i]);
        }
        fprintf(stderr, "step %d tap %s lout_z0 %c%s\n", index, tap.substr(0, 20).c_str(), show(sim.value[bench.scanOut[0]]), extra.c_str());
      }
    }
    for (auto &item : setupState)
      fprintf(stderr, "%s good %c faulty %c\n", model.insts[item.first].name.c_str(), show(item.second),
              show(sim.value[model.insts[item.first].nets.back()]));
    return 0;
  }

  // chain test of every fault that can act in the entry or the shift, 64 faults a run
  vector<int> cls(classCount, -1);
  vector<int> firstPattern(classCount, -1);
  vector<char> tapChanged(classCount, 0), chainPossible(classCount, 0), fromStates(classCount, 0);
  struct ChainRun {
    vector<Word> detected, possible, changed;
  };
  auto chainTest = [&](const vector<int> &members, int group, int start) {
    int batches = (members.size() + 63) / 64;
    ChainRun result;
    result.detected.assign(batches, 0);
    result.possible.assign(batches, 0);
    result.changed.assign(batches, 0);
    parallel(options.threads, batches, [&](int, int batch) {
      SeqSim sim(model, network);
      if (group == 1) sim.order = shiftOrder;
      // A batch of scan enable pins only needs the shift cone and the D inputs of those flops.
      if (group == 2) {
        vector<int> sinks;
        bool pinsOnly = true;
        for (int lane = 0; lane < 64 && batch * 64 + lane < (int)members.size(); lane++) {
          const Fault &fault = faults.all[faults.classes[members[batch * 64 + lane]]];
          const Inst &inst = model.insts[fault.inst];
          if (kindOf(model, fault.inst) == SDFF && model.types[inst.type].pins[fault.pin] == "SCE") sinks.push_back(inst.nets[0]);
          else pinsOnly = false;
        }
        if (pinsOnly) {
          vector<char> cone = closure(sinks);
          sim.order.clear();
          for (int index : network.order)
            if (shiftCone[index] || cone[index]) sim.order.push_back(index);
        }
      }
      if (start >= 0) sim.initial(start);
      for (int lane = 0; lane < 64 && batch * 64 + lane < (int)members.size(); lane++) {
        const Fault &fault = faults.all[faults.classes[members[batch * 64 + lane]]];
        sim.hook(fault.inst, {fault.pin, fault.stuck, Word(1) << lane});
      }
      int strobe = 0;
      for (int index = 0; index < (int)stimulus.steps.size(); index++) {
        const Step &step = stimulus.steps[index];
        sim.step(step.inputs);
        if (index + 1 == stimulus.setupEnd)
          for (auto &item : setupState) {
            V q = sim.value[model.insts[item.first].nets.back()];
            V g = item.second;
            if (g.one | g.zero) result.changed[batch] |= ~((g.one & q.one & ~q.zero) | (g.zero & q.zero & ~q.one));
          }
        if (step.strobe < 0) continue;
        for (int chain = 0; chain < (int)chains.size(); chain++) {
          if (!compared(bench, chain, step.strobe)) continue;
          V g = goodStrobes[strobe][chain], f = sim.value[bench.scanOut[chain]];
          if (g.one & 1) result.detected[batch] |= f.zero;
          else if (g.zero & 1) result.detected[batch] |= f.one;
          if ((g.one | g.zero) & 1) result.possible[batch] |= ~f.one & ~f.zero;
        }
        strobe++;
      }
    });
    return result;
  };
  for (int group = 1; group <= 2; group++) {
    vector<int> members;
    int quiet = 0;
    for (int index = 0; index < classCount; index++) {
      if (shiftGroup[index] != group) continue;
      const Fault &fault = faults.all[faults.classes[index]];
      // Outside the TAP's inputs a fault can change nothing in the entry that the first load does not
      // overwrite, since no scan clock moves there, so only the steps after the entry count.
      int net = model.insts[fault.inst].nets[fault.pin];
      bool entry = tapCone[fault.inst] || kindOf(model, fault.inst) == DFF;
      bool acts = entry ? (fault.stuck ? seenZero[net] : seenOne[net]) : (fault.stuck ? shiftZero[net] : shiftOne[net]);
      if (acts) members.push_back(index);
      else quiet++;
    }
    if (group == 2)
      stable_partition(members.begin(), members.end(), [&](int index) {
        const Fault &fault = faults.all[faults.classes[index]];
        return kindOf(model, fault.inst) == SDFF && model.types[model.insts[fault.inst].type].pins[fault.pin] == "SCE";
      });
    ChainRun run = chainTest(members, group, -1);
    int found = 0;
    vector<int> unknown;
    for (int position = 0; position < (int)members.size(); position++) {
      Word lane = Word(1) << (position % 64);
      int batch = position / 64;
      int index = members[position];
      tapChanged[index] = (run.changed[batch] & lane) != 0;
      if (run.detected[batch] & lane) {
        cls[index] = DETECTED_CHAIN;
        firstPattern[index] = 0;
        found++;
      } else if (run.possible[batch] & lane) {
        chainPossible[index] = 1;
        unknown.push_back(index);
      }
    }
    // Faults that leave a flop holding its power-up value give unknown strobes. They are
    // credited when the chain test detects them from an all-0 and from an all-1 start.
    ChainRun low = chainTest(unknown, group, 0), high = chainTest(unknown, group, 1);
    int fromBoth = 0;
    for (int position = 0; position < (int)unknown.size(); position++) {
      Word lane = Word(1) << (position % 64);
      int batch = position / 64;
      if ((low.detected[batch] & lane) && (high.detected[batch] & lane)) {
        int index = unknown[position];
        cls[index] = DETECTED_CHAIN;
        firstPattern[index] = 0;
        fromStates[index] = 1;
        chainPossible[index] = 0;
        fromBoth++;
      }
    }
    fprintf(stderr, "[%.0f s] chain test, %s: %zu faults (%d more never act), %d detected, %d more from both start states of %zu unknown\n",
            seconds(), group == 1 ? "entry and shift" : "scan enable", members.size(), quiet, found, fromBoth, unknown.size());
  }

  // capture frame
  GraphBuild build = buildGraph(model, network, protocol, setupState);
  Graph &graph = build.graph;
  controllability(graph);
  int freeCount = graph.freeNodes.size();
  int captureInputs = protocol.captureInputs.size();
  fprintf(stderr, "capture frame: %zu gates, %d free inputs, %zu flops without a modelled capture\n", graph.inputs.size(),
          freeCount, build.unobservedFlops.size());

  vector<vector<Site>> sites(classCount);
  vector<int> siteNet(classCount, -1);
  for (int index = 0; index < classCount; index++) {
    const Fault &fault = faults.all[faults.classes[index]];
    sites[index] = captureSites(model, network, graph, fault, build.gateOfInst);
    if (!sites[index].empty()) {
      const Site &site = sites[index][0];
      siteNet[index] = site.pin < 0 ? site.gate : graph.inputs[site.gate][site.pin];
    }
  }

  // values that hold through the whole test: the scan enable and the clocks vary
  vector<V> testWide;
  {
    Graph wide = graph;
    for (const char *port : {"test_mode", "clk", "lin_clk"}) wide.fixed[graph.netNode[network.net(port)]] = V{};
    for (int index = 0; index < (int)model.insts.size(); index++)
      if (kindOf(model, index) == ICG) wide.fixed[model.insts[index].nets.back()] = V{};
    simulate(wide, vector<V>(freeCount, V{}), testWide);
  }
  auto wideValue = [&](int node) { return (testWide[node].one & 1) ? 1 : (testWide[node].zero & 1) ? 0 : 2; };

  // fault simulation of a batch of patterns of one capture clock
  vector<Propagator> propagators;
  for (int t = 0; t < options.threads; t++) propagators.emplace_back(graph);
  auto freeWords = [&](const vector<Pattern> &batch) {
    vector<V> words(freeCount, V{});
    for (int lane = 0; lane < (int)batch.size(); lane++)
      for (int index = 0; index < freeCount; index++) {
        Word bit = Word(1) << lane;
        if (batch[lane].values[index]) words[index].one |= bit;
        else words[index].zero |= bit;
      }
    return words;
  };
  vector<Pattern> patterns;
  vector<char> captured(classCount, 0);
  vector<char> possibleCapture(classCount, 0);
  vector<int> targets;
  for (int index = 0; index < classCount; index++)
    if (cls[index] < 0 && !sites[index].empty()) targets.push_back(index);

  // simulate a batch; record first detections; returns the lanes that detected something new
  auto faultSimulate = [&](const vector<Pattern> &batch, int base, bool record, vector<int> &pool) {
    vector<V> good;
    simulate(graph, freeWords(batch), good);
    Word valid = batch.size() == 64 ? ALL : ((Word(1) << batch.size()) - 1);
    int domain = batch[0].domain;
    vector<Word> hits(pool.size(), 0), maybe(pool.size(), 0);
    parallel(options.threads, pool.size(), [&](int t, int item) {
      int index = pool[item];
      Word detected, possible;
      propagators[t].run(good, sites[index], faults.all[faults.classes[index]].stuck, domain, detected, possible);
      hits[item] = detected & valid;
      maybe[item] = possible & valid;
    });
    Word useful = 0;
    vector<int> remaining;
    for (size_t item = 0; item < pool.size(); item++) {
      int index = pool[item];
      if (hits[item]) {
        int lane = __builtin_ctzll(hits[item]);
        useful |= Word(1) << lane;
        if (record) {
          captured[index] = 1;
          firstPattern[index] = base + lane;
        }
      } else {
        if (maybe[item]) possibleCapture[index] = 1;
        remaining.push_back(index);
      }
    }
    pool = remaining;
    return useful;
  };

  // random patterns while they keep finding faults
  uint64_t random = options.seed * 0x9E3779B97F4A7C15ULL + 1;
  vector<int> pool = targets;
  vector<Pattern> kept;
  int randomFound = 0;
  for (int word = 0; word < options.randomWords && !pool.empty(); word++) {
    vector<Pattern> batch(64);
    for (auto &pattern : batch) {
      pattern.domain = word % 2;
      pattern.values.resize(freeCount);
      for (int index = 0; index < freeCount; index++) pattern.values[index] = nextRandom(random) >> 40 & 1;
    }
    size_t before = pool.size();
    Word useful = faultSimulate(batch, 0, false, pool);
    int found = before - pool.size();
    randomFound += found;
    for (int lane = 0; lane < 64; lane++)
      if (useful >> lane & 1) kept.push_back(batch[lane]);
    if (word >= 8 && found < 16) break;
  }
  fprintf(stderr, "[%.0f s] random patterns: %zu kept, %d faults detected, %zu left\n", seconds(), kept.size(), randomFound, pool.size());

  // deterministic patterns with secondary targets, 64 a batch per capture clock
  Podem podem(graph);
  vector<int> outcome(classCount, -1);  // per fault: FOUND, EXHAUSTED, ABORTED
  // observability through gates that the capture frame's constants leave sensitive
  auto sensitive = [&](int gate, int pin) {
    const vector<int> &inputs = graph.inputs[gate];
    vector<int> unknown;
    for (int other = 0; other < (int)inputs.size(); other++)
      if (other != pin && podem.baseGood[inputs[other]] == 2) unknown.push_back(other);
    V in[8];
    for (int other = 0; other < (int)inputs.size(); other++) in[other] = Podem::scalar(podem.baseGood[inputs[other]]);
    for (int row = 0; row < (1 << unknown.size()); row++) {
      for (size_t k = 0; k < unknown.size(); k++) in[unknown[k]] = Podem::scalar(row >> k & 1);
      in[pin] = Podem::scalar(0);
      char low = Podem::unscalar(::run(graph.program[gate], in));
      in[pin] = Podem::scalar(1);
      char high = Podem::unscalar(::run(graph.program[gate], in));
      if (low != 2 && high != 2 && low != high) return true;
    }
    return false;
  };
  vector<char> observable(graph.nodes, 0);
  for (int node = 0; node < graph.nodes; node++) observable[node] = graph.isObserved[0][node] || graph.isObserved[1][node];
  for (int position = graph.order.size() - 1; position >= 0; position--) {
    int gate = graph.order[position];
    if (!observable[graph.output[gate]]) continue;
    for (int pin = 0; pin < (int)graph.inputs[gate].size(); pin++)
      if (!observable[graph.inputs[gate][pin]] && sensitive(gate, pin)) observable[graph.inputs[gate][pin]] = 1;
  }
  auto siteObservable = [&](int index) {
    for (auto &site : sites[index]) {
      if (site.pin < 0 && observable[site.gate]) return true;
      if (site.pin >= 0 && observable[graph.output[site.gate]] && sensitive(site.gate, site.pin)) return true;
    }
    return false;
  };
  set<int> open(pool.begin(), pool.end());
  vector<vector<Pattern>> pending(2);
  vector<int> reachStamp(graph.nodes, 0), reachCache(classCount, -1);
  int reachEpoch = 0;
  auto reachMask = [&](int index) {
    if (reachCache[index] >= 0) return reachCache[index];
    reachEpoch++;
    vector<int> nodes;
    for (auto &site : sites[index]) {
      int node = site.pin < 0 ? site.gate : graph.output[site.gate];
      if (reachStamp[node] != reachEpoch) {
        reachStamp[node] = reachEpoch;
        nodes.push_back(node);
      }
    }
    int mask = 0;
    for (size_t head = 0; head < nodes.size() && mask != 3; head++) {
      int node = nodes[head];
      if (graph.isObserved[0][node]) mask |= 1;
      if (graph.isObserved[1][node]) mask |= 2;
      for (auto &load : graph.fanout[node]) {
        int out = graph.output[load.first];
        if (reachStamp[out] != reachEpoch) {
          reachStamp[out] = reachEpoch;
          nodes.push_back(out);
        }
      }
    }
    return reachCache[index] = mask;
  };
  auto reachable = [&](int index, int domain) { return (reachMask(index) >> domain & 1) != 0; };
  auto flush = [&](int domain) {
    if (pending[domain].empty()) return;
    vector<int> list(open.begin(), open.end());
    faultSimulate(pending[domain], 0, false, list);
    open = set<int>(list.begin(), list.end());
    for (auto &pattern : pending[domain]) kept.push_back(pattern);
    pending[domain].clear();
  };
  int generated = 0, exhausted = 0, aborted = 0;
  long secondaryTries = 0, secondaryFound = 0;

  // Rounds of open faults are dealt out to slices, one search engine a slice. A slice takes its
  // secondary targets from its own faults, and the round's patterns are fault simulated in slice
  // order, so the result does not depend on which thread ran which slice.
  vector<char> testable(classCount, 0);
  for (int index : pool) {
    const Fault &fault = faults.all[faults.classes[index]];
    testable[index] = podem.baseGood[siteNet[index]] != fault.stuck && siteObservable(index);
    reachMask(index);
  }
  int slices = options.threads;
  vector<Podem> engines;
  for (int slice = 0; slice < slices; slice++) engines.emplace_back(graph);
  struct Made {
    int domain;
    vector<pair<int, char>> cube;
  };
  size_t cursor = 0;
  while (cursor < pool.size()) {
    vector<int> round;
    while (cursor < pool.size() && (int)round.size() < 48 * slices) {
      int index = pool[cursor++];
      if (!open.count(index)) continue;
      if (!testable[index]) {
        outcome[index] = EXHAUSTED;
        open.erase(index);
        exhausted++;
        continue;
      }
      round.push_back(index);
    }
    vector<vector<Made>> made(slices);
    vector<vector<pair<int, int>>> results(slices);
    vector<long> tries(slices, 0), founds(slices, 0);
    parallel(options.threads, slices, [&](int, int slice) {
      Podem &engine = engines[slice];
      vector<int> mine;
      for (size_t position = slice; position < round.size(); position += slices) mine.push_back(round[position]);
      vector<char> done(mine.size(), 0);
      for (size_t item = 0; item < mine.size(); item++) {
        if (done[item]) continue;
        int index = mine[item];
        const Fault &fault = faults.all[faults.classes[index]];
        int result = EXHAUSTED;
        for (int domain = 0; domain < 2 && result != FOUND; domain++) {
          if (!(reachCache[index] >> domain & 1)) continue;
          engine.start(sites[index], fault.stuck, domain, siteNet[index]);
          Outcome attempt = engine.search(options.backtracks);
          if (attempt != FOUND) {
            engine.reset();
            if (attempt == ABORTED) result = ABORTED;
            continue;
          }
          vector<pair<int, char>> cube;
          for (int node : graph.freeNodes)
            if (engine.good[node] != 2) cube.push_back({node, engine.good[node]});
          engine.reset();
          // secondary targets on top of the cube, which stays assigned between them
          engine.assignMany(cube);
          size_t mark = engine.trail.size();
          int attempts = 0, misses = 0;
          for (size_t other = item + 1; other < mine.size(); other++) {
            if (attempts >= options.secondary || misses >= 40) break;
            int second = mine[other];
            if (done[other] || !(reachCache[second] >> domain & 1)) continue;
            int stuck = faults.all[faults.classes[second]].stuck;
            if (engine.good[siteNet[second]] == stuck) continue;
            attempts++;
            engine.start(sites[second], stuck, domain, siteNet[second]);
            bool found = engine.search(options.secondaryBacktracks) == FOUND;
            tries[slice]++;
            founds[slice] += found;
            vector<pair<int, char>> added;
            if (found)
              for (int node : graph.freeNodes)
                if (engine.good[node] != 2 && engine.baseGood[node] == 2) added.push_back({node, engine.good[node]});
            engine.undo(mark);
            engine.sites.clear();
            if (found) {
              vector<pair<int, char>> fresh;
              for (auto &entry : added)
                if (engine.good[entry.first] == 2) fresh.push_back(entry);
              engine.assignMany(fresh);
              mark = engine.trail.size();
              misses = 0;
              done[other] = 1;
            } else {
              misses++;
            }
          }
          cube.clear();
          for (int node : graph.freeNodes)
            if (engine.good[node] != 2) cube.push_back({node, engine.good[node]});
          engine.reset();
          made[slice].push_back({domain, cube});
          result = FOUND;
        }
        results[slice].push_back({index, result});
      }
    });
    for (int slice = 0; slice < slices; slice++) {
      secondaryTries += tries[slice];
      secondaryFound += founds[slice];
      for (auto &item : results[slice]) {
        outcome[item.first] = item.second;
        if (item.second != FOUND) {
          open.erase(item.first);
          (item.second == EXHAUSTED ? exhausted : aborted)++;
        }
      }
      for (auto &item : made[slice]) {
        Pattern pattern;
        pattern.domain = item.domain;
        pattern.values.resize(freeCount);
        for (int i = 0; i < freeCount; i++) pattern.values[i] = nextRandom(random) >> 40 & 1;
        for (auto &entry : item.cube) pattern.values[graph.freeIndex[entry.first]] = entry.second;
        pending[item.domain].push_back(pattern);
        generated++;
        if (pending[item.domain].size() == 64) flush(item.domain);
      }
    }
  }
  flush(0);
  flush(1);
  fprintf(stderr, "[%.0f s] deterministic patterns: %d made, %d faults proved untestable, %d aborted; %ld of %ld secondary targets\n", seconds(), generated, exhausted, aborted, secondaryFound, secondaryTries);

  // reverse-order compaction: a pattern stays only when it is the last to detect some fault
  {
    vector<int> all = targets;
    vector<char> keep(kept.size(), 0);
    for (int end = kept.size(); end > 0 && !all.empty(); ) {
      int domain = kept[end - 1].domain;
      vector<int> lanes;
      for (int position = end - 1; position >= 0 && (int)lanes.size() < 64 && kept[position].domain == domain; position--)
        lanes.push_back(position);
      vector<Pattern> batch;
      for (int position : lanes) batch.push_back(kept[position]);
      Word useful = faultSimulate(batch, 0, false, all);
      for (int lane = 0; lane < (int)lanes.size(); lane++)
        if (useful >> lane & 1) keep[lanes[lane]] = 1;
      end -= lanes.size();
    }
    vector<Pattern> compacted;
    for (size_t position = 0; position < kept.size(); position++)
      if (keep[position]) compacted.push_back(kept[position]);
    fprintf(stderr, "[%.0f s] compaction: %zu patterns of %zu kept\n", seconds(), compacted.size(), kept.size());
    kept = compacted;
  }
  // clk patterns first, then lin_clk, so that each batch has one capture clock
  stable_sort(kept.begin(), kept.end(), [](const Pattern &a, const Pattern &b) { return a.domain < b.domain; });

  // final fault simulation in pattern order; pattern 0 is the chain test
  possibleCapture.assign(classCount, 0);
  {
    vector<int> all = targets;
    for (size_t start = 0; start < kept.size(); ) {
      size_t end = start;
      while (end < kept.size() && end - start < 64 && kept[end].domain == kept[start].domain) end++;
      vector<Pattern> batch(kept.begin() + start, kept.begin() + end);
      faultSimulate(batch, start + 1, true, all);
      start = end;
    }
  }

  // classes of the faults left, with their structural reasons
  vector<char> macroInput(model.netNames.size(), 0), tapInput(model.netNames.size(), 0);
  for (auto &inputs : model.macroIn)
    for (int net : inputs) macroInput[net] = 1;
  vector<int> scanSinks;
  for (int index = 0; index < (int)model.insts.size(); index++) {
    const Inst &inst = model.insts[index];
    Kind kind = kindOf(model, index);
    if (kind == DFF)
      for (int pin = 0; pin + 1 < (int)inst.nets.size(); pin++) tapInput[inst.nets[pin]] = 1;
    if (kind == SDFF)
      for (int pin : {1, 2, 3, 4}) scanSinks.push_back(inst.nets[pin]);
    if (kind == LATCH || kind == ICG)
      for (int pin = 0; pin + 1 < (int)inst.nets.size(); pin++) scanSinks.push_back(inst.nets[pin]);
  }
  for (int net : bench.scanOut) scanSinks.push_back(net);
  vector<char> scanCone = closure(scanSinks);
  int nets = model.netNames.size();
  vector<string> reason(classCount);
  auto constantOrigin = [&](int node) {
    set<string> origins;
    vector<int> nodes = {node};
    set<int> seen = {node};
    for (size_t head = 0; head < nodes.size() && head < 400; head++) {
      int current = nodes[head];
      int gate = graph.driverGate[current];
      if (gate < 0) {
        if (current < nets) {
          int driver = model.driver[current];
          if (driver == -2) origins.insert("held pin " + model.padIn[model.padOfNet[current]].port);
          else if (driver >= 0 && kindOf(model, driver) == DFF) origins.insert("TAP state");
          else if (driver >= 0 && kindOf(model, driver) == ICG) origins.insert("clock low");
          else origins.insert("unknown source");
        } else {
          origins.insert("constant");
        }
        continue;
      }
      if (graph.inputs[gate].empty()) {
        origins.insert("tie cell");
        continue;
      }
      for (int input : graph.inputs[gate])
        if (wideValue(input) != 2 && seen.insert(input).second) nodes.push_back(input);
    }
    string text;
    for (auto &origin : origins) text += (text.empty() ? "" : ", ") + origin;
    return text;
  };
  auto unobservedReason = [&](int index) {
    vector<int> nodes;
    for (auto &site : sites[index]) nodes.push_back(site.pin < 0 ? site.gate : graph.output[site.gate]);
    set<int> seen(nodes.begin(), nodes.end());
    bool memory = false, tap = false;
    for (size_t head = 0; head < nodes.size(); head++) {
      int node = nodes[head];
      if (graph.isObserved[0][node] || graph.isObserved[1][node]) return string("blocked by scan-mode constants");
      if (node < nets) {
        memory |= macroInput[node];
        tap |= tapInput[node];
      }
      for (auto &load : graph.fanout[node])
        if (seen.insert(graph.output[load.first]).second) nodes.push_back(graph.output[load.first]);
    }
    if (memory && tap) return string("reaches only memory inputs and TAP flops");
    if (memory) return string("reaches only memory inputs");
    if (tap) return string("reaches only TAP flops");
    return string("reaches no observed point");
  };
  for (int index = 0; index < classCount; index++) {
    if (cls[index] == DETECTED_CHAIN) continue;
    if (captured[index]) {
      cls[index] = DETECTED_CAPTURE;
      continue;
    }
    const Fault &fault = faults.all[faults.classes[index]];
    Kind kind = kindOf(model, fault.inst);
    const string &pin = model.types[model.insts[fault.inst].type].pins[fault.pin];
    if (chainPossible[index] || possibleCapture[index]) {
      cls[index] = POSSIBLE;
      reason[index] = chainPossible[index] ? "unknown at a chain-test strobe" : "unknown at a capture strobe";
      continue;
    }
    if (sites[index].empty()) {
      if (kind == DFF && !tapChanged[index]) {
        cls[index] = TAP_ONLY;
        reason[index] = "TAP flop pin, TCK stopped after the scan-mode entry, entry unchanged";
      } else if (kind == LATCH && pin == "GATE_N" && fault.stuck == 0) {
        cls[index] = LATCH_OPEN;
        reason[index] = "lockup latch always open, changes hold timing only";
      } else {
        cls[index] = UNRESOLVED_SHIFT;
        reason[index] = kind == DFF ? "changes the TAP's state in the entry" : "clock pin not detected by the chain test";
      }
      continue;
    }
    if (wideValue(siteNet[index]) == fault.stuck) {
      cls[index] = TIED;
      reason[index] = constantOrigin(siteNet[index]);
      continue;
    }
    bool scanRelevant = scanCone[fault.inst] || kind == SDFF || kind == LATCH || kind == ICG;
    if (tapChanged[index]) {
      cls[index] = UNRESOLVED_SHIFT;
      reason[index] = "changes the TAP's state in the entry";
      continue;
    }
    if (scanRelevant && shiftGroup[index] > 0) {
      cls[index] = UNRESOLVED_SHIFT;
      reason[index] = "acts in shift, not detected by the chain test or a capture";
      continue;
    }
    if (outcome[index] == EXHAUSTED && podem.baseGood[siteNet[index]] == fault.stuck) {
      cls[index] = TIED;
      reason[index] = "held by the capture frame's constants";
      continue;
    }
    if (outcome[index] == EXHAUSTED && !siteObservable(index)) {
      cls[index] = UNOBSERVABLE;
      reason[index] = unobservedReason(index);
      if (reason[index] == "blocked by scan-mode constants") reason[index] = "blocked by the capture frame's constants";
      continue;
    }
    if (outcome[index] == EXHAUSTED) {
      bool any = reachable(index, 0) || reachable(index, 1);
      string why = unobservedReason(index);
      if (!any) {
        cls[index] = shiftGroup[index] > 0 ? TAP_ONLY : UNOBSERVABLE;
        reason[index] = shiftGroup[index] > 0 ? "TAP logic, TCK stopped after the scan-mode entry, entry unchanged" : why;
      } else {
        cls[index] = REDUNDANT;
        reason[index] = "search exhausted for every capture clock";
      }
      continue;
    }
    cls[index] = ABORTED_SEARCH;
    reason[index] = outcome[index] == ABORTED ? "backtrack limit" : "test found but not confirmed by fault simulation";
  }

  // expected values
  int patternCount = kept.size() + 1;
  vector<vector<string>> loads(patternCount), unloads(patternCount);
  vector<string> captureIn(patternCount), captureOut(patternCount);
  loads[0] = chainLoad;
  unloads[0] = chainLoad;
  vector<int> toggles(patternCount, 0);
  auto bit = [](V value, int lane) { return (value.one >> lane & 1) ? '1' : (value.zero >> lane & 1) ? '0' : 'x'; };
  vector<int> observedIndex(network.flops.size(), -1);
  for (int item = 0; item < (int)graph.observedFlop[0].size(); item++)
    if (graph.observedFlop[0][item] >= 0) observedIndex[graph.observedFlop[0][item]] = item;
  int masked = 0, compared = 0;
  for (size_t start = 0, end = 0; start < kept.size(); start = end) {
    end = start;
    while (end < kept.size() && end - start < 64 && kept[end].domain == kept[start].domain) end++;
    vector<Pattern> batch(kept.begin() + start, kept.begin() + end);
    vector<V> good;
    simulate(graph, freeWords(batch), good);
    for (size_t lane = 0; lane < batch.size(); lane++) {
      int number = start + lane + 1;
      const Pattern &pattern = batch[lane];
      for (int index = 0; index < captureInputs; index++) captureIn[number] += pattern.values[index] ? '1' : '0';
      for (auto &port : protocol.captureOutputs) captureOut[number] += bit(good[graph.netNode[model.padOut[network.outIndex.at(port)].net]], lane);
      for (int chain = 0; chain < (int)chains.size(); chain++) {
        string load, unload;
        for (int inst : chains[chain].flops) {
          int flop = network.flopOfInst[inst];
          int q = model.insts[inst].nets.back();
          char loaded = pattern.values[graph.freeIndex[q]] ? '1' : '0';
          load += loaded;
          char result = 'x';
          if (observedIndex[flop] >= 0) result = bit(good[graph.observed[pattern.domain][observedIndex[flop]]], lane);
          unload += result;
          if (result == 'x') masked++;
          else compared++;
          if (result != 'x' && result != loaded) toggles[number]++;
        }
        loads[number].push_back(load);
        unloads[number].push_back(unload);
      }
    }
  }

  // pattern file
  {
    FILE *out = fopen(options.patterns.c_str(), "w");
    if (!out) fail("cannot write " + options.patterns);
    fprintf(out, "# scan patterns written by the project's pattern generator\n");
    fprintf(out, "part %s\nchains %zu\n", options.part.empty() ? model.top.c_str() : options.part.c_str(), chains.size());
    for (int chain = 0; chain < (int)chains.size(); chain++)
      fprintf(out, "chain %d %s %s %d\n", chain, chains[chain].in.c_str(), chains[chain].out.c_str(), chains[chain].length);
    for (auto &cycle : protocol.setup) fprintf(out, "setup %d %d %d\n", cycle[0], cycle[1], cycle[2]);
    fprintf(out, "inputs");
    for (auto &port : protocol.captureInputs) fprintf(out, " %s", port.c_str());
    fprintf(out, "\noutputs");
    for (auto &port : protocol.captureOutputs) fprintf(out, " %s", port.c_str());
    fprintf(out, "\npatterns %d\n", patternCount);
    for (int number = 0; number < patternCount; number++) {
      const char *kind = number == 0 ? "chain" : kept[number - 1].domain == 0 ? "clk" : "lin_clk";
      fprintf(out, "pattern %d %s\n", number, kind);
      for (int chain = 0; chain < (int)chains.size(); chain++) fprintf(out, "load %d %s\n", chain, loads[number][chain].c_str());
      if (number > 0) fprintf(out, "capture %s %s\n", captureIn[number].c_str(), captureOut[number].c_str());
      for (int chain = 0; chain < (int)chains.size(); chain++) fprintf(out, "unload %d %s\n", chain, unloads[number][chain].c_str());
      fprintf(out, "end\n");
    }
    fclose(out);
  }

  // fault list
  {
    FILE *out = fopen(options.faults.c_str(), "w");
    if (!out) fail("cannot write " + options.faults);
    fprintf(out, "# collapsed faults: id class instance pin stuck members first_pattern reason\n");
    for (int index = 0; index < classCount; index++) {
      const Fault &fault = faults.all[faults.classes[index]];
      const Inst &inst = model.insts[fault.inst];
      fprintf(out, "%d %s %s %s %d %d %d %s\n", index, CLASS_NAMES[cls[index]], inst.name.c_str(),
              model.types[inst.type].pins[fault.pin].c_str(), fault.stuck, faults.members[index],
              cls[index] == DETECTED_CAPTURE || cls[index] == DETECTED_CHAIN ? firstPattern[index] : -1,
              reason[index].empty() ? "-" : reason[index].c_str());
    }
    fclose(out);
  }

  // report
  long uncollapsed = faults.all.size();
  long count[CLASSES] = {0}, weight[CLASSES] = {0};
  map<string, array<long, CLASSES>> units;
  map<string, long> reasons;
  for (int index = 0; index < classCount; index++) {
    count[cls[index]]++;
    weight[cls[index]] += faults.members[index];
    string unit = unitOf(model.insts[faults.all[faults.classes[index]].inst].name);
    if (!units.count(unit)) units[unit].fill(0);
    units[unit][cls[index]]++;
    if (!reason[index].empty()) reasons[string(CLASS_NAMES[cls[index]]) + ": " + reason[index]] += 1;
  }
  auto coverage = [&](const long *numbers, long total) {
    long detected = numbers[DETECTED_CAPTURE] + numbers[DETECTED_CHAIN];
    long untestable = numbers[TIED] + numbers[UNOBSERVABLE] + numbers[TAP_ONLY] + numbers[LATCH_OPEN] + numbers[REDUNDANT];
    return make_pair(100.0 * detected / total, 100.0 * detected / (total - untestable));
  };
  int clkPatterns = 0, linPatterns = 0;
  for (auto &pattern : kept) (pattern.domain == 0 ? clkPatterns : linPatterns)++;
  double shiftNs = 40.0, captureNs = 40.0 + 20.0, tckNs = 100.0;
  double testNs = protocol.setup.size() * tckNs + (double)(patternCount + 1) * bench.longest * shiftNs + kept.size() * captureNs;
  FILE *out = fopen(options.report.c_str(), "w");
  if (!out) fail("cannot write " + options.report);
  string part = options.part.empty() ? model.top : options.part;
  int ties = 0;
  for (int index = 0; index < (int)model.insts.size(); index++) ties += kindOf(model, index) == TIE;
  fprintf(out, "%s stuck-at test, written by the project's pattern generator\n\n", part.c_str());
  fprintf(out, "netlist          %zu cells, %d scan flops in %zu chains of up to %d, %zu TAP flops, %zu memories\n",
          model.insts.size(), scanFlops, chains.size(), bench.longest, setupState.size(), model.macroNames.size());
  fprintf(out, "cells            %d tie cells, whose stuck-at of their own value is tied; no fill, decap, tap or antenna\n"
               "                 cell is in the netlist; memories and pads are the boundary\n", ties);
  fprintf(out, "settings         seed %lu, %d threads, backtrack limit %ld (secondary targets %d at %ld)\n", options.seed,
          options.threads, options.backtracks, options.secondary, options.secondaryBacktracks);
  fprintf(out, "faults           %ld on standard-cell pins, %d after collapsing equivalent faults\n", uncollapsed, classCount);
  fprintf(out, "patterns         %d: 1 chain test, %d capturing with clk, %d with lin_clk\n", patternCount, clkPatterns, linPatterns);
  fprintf(out, "test time        %.3f ms (%d shift cycles a load at 40 ns, capture 60 ns, scan-mode entry %zu TCK cycles)\n",
          testNs / 1e6, bench.longest, protocol.setup.size());
  fprintf(out, "unload bits      %d compared, %d masked (%.2f%%)\n", compared, masked, 100.0 * masked / max(1, masked + compared));
  {
    int busiest = 1;
    for (int number = 1; number < patternCount; number++)
      if (toggles[number] > toggles[busiest]) busiest = number;
    vector<int> sorted(toggles.begin() + 1, toggles.end());
    sort(sorted.begin(), sorted.end());
    fprintf(out, "capture changes  busiest pattern %d (%d of %d scan flops change), median %d\n\n", busiest, toggles[busiest],
            scanFlops, sorted.empty() ? 0 : sorted[sorted.size() / 2]);
  }
  fprintf(out, "%-26s %10s %12s\n", "class", "collapsed", "uncollapsed");
  for (int c = 0; c < CLASSES; c++) fprintf(out, "%-26s %10ld %12ld\n", CLASS_NAMES[c], count[c], weight[c]);
  fprintf(out, "%-26s %10d %12ld\n\n", "total", classCount, uncollapsed);
  auto collapsed = coverage(count, classCount);
  auto full = coverage(weight, uncollapsed);
  fprintf(out, "fault coverage   %.2f%% collapsed, %.2f%% uncollapsed\n", collapsed.first, full.first);
  fprintf(out, "test coverage    %.2f%% collapsed, %.2f%% uncollapsed\n\n", collapsed.second, full.second);
  fprintf(out, "%-22s %9s %9s %9s %9s %9s %9s\n", "unit", "faults", "detected", "untest.", "aborted", "possible", "test cov.");
  for (auto &item : units) {
    auto &n = item.second;
    long total = 0;
    for (long value : n) total += value;
    long detected = n[DETECTED_CAPTURE] + n[DETECTED_CHAIN];
    long untestable = n[TIED] + n[UNOBSERVABLE] + n[TAP_ONLY] + n[LATCH_OPEN] + n[REDUNDANT];
    long abortedHere = n[ABORTED_SEARCH] + n[UNRESOLVED_SHIFT];
    fprintf(out, "%-22s %9ld %9ld %9ld %9ld %9ld %8.2f%%\n", item.first.c_str(), total, detected, untestable, abortedHere,
            n[POSSIBLE], total > untestable ? 100.0 * detected / (total - untestable) : 100.0);
  }
  fprintf(out, "\n%-90s %9s\n", "class and reason of the faults not detected", "collapsed");
  for (auto &item : reasons) fprintf(out, "%-90s %9ld\n", item.first.c_str(), item.second);
  fclose(out);

  // seeded sample for the fault injection check
  if (!options.sample.empty()) {
    FILE *sample = fopen(options.sample.c_str(), "w");
    if (!sample) fail("cannot write " + options.sample);
    fprintf(sample, "part %s\n", part.c_str());
    uint64_t state = options.seed * 0x2545F4914F6CDD1DULL + 7;
    vector<vector<int>> byClass(CLASSES), memberList(classCount);
    map<int, int> classOf;
    for (int index = 0; index < classCount; index++) classOf[faults.classes[index]] = index;
    for (int f = 0; f < (int)faults.all.size(); f++) memberList[classOf[faults.representative[f]]].push_back(f);
    for (int index = 0; index < classCount; index++) byClass[cls[index]].push_back(index);
    int id = 0;
    for (int c = 0; c < CLASSES; c++) {
      vector<int> &members = byClass[c];
      for (size_t i = 0; i < members.size(); i++) swap(members[i], members[i + nextRandom(state) % (members.size() - i)]);
      bool detectedClass = c == DETECTED_CAPTURE || c == DETECTED_CHAIN;
      int take = min<int>(members.size(), detectedClass ? options.sampleCount : options.sampleUndetected);
      vector<int> chosen(members.begin(), members.begin() + take);
      sort(chosen.begin(), chosen.end());
      for (int index : chosen) {
        // a random member of the class, so that the collapsing is checked as well
        const vector<int> &all = memberList[index];
        const Fault &fault = faults.all[all[nextRandom(state) % all.size()]];
        const Inst &inst = model.insts[fault.inst];
        string patternsText = (c == DETECTED_CAPTURE || c == DETECTED_CHAIN) ? to_string(firstPattern[index]) : "all";
        fprintf(sample, "fault %d %s %s %d %s %s\n", id++, inst.name.c_str(), model.types[inst.type].pins[fault.pin].c_str(),
                fault.stuck, CLASS_NAMES[c], patternsText.c_str());
      }
    }
    fclose(sample);
  }
  fprintf(stderr, "fault coverage %.2f%%, test coverage %.2f%% (collapsed), %d patterns\n", collapsed.first, collapsed.second,
          patternCount);
  return 0;
}
