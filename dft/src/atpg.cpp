#include "atpg.h"

#include <z3++.h>

#include <algorithm>
#include <chrono>
#include <map>
#include <memory>
#include <unordered_map>

namespace {

// Three-valued signal in two rails, as Word: `one` true for a 1, `zero` true
// for a 0, neither for an X.
struct Dual {
    z3::expr one, zero;
};

class Encoder {
public:
    Encoder(z3::context& context, const Design& design, int clock)
        : context_(context), design_(design), clock_(clock), trueValue_(context.bool_val(true)),
          falseValue_(context.bool_val(false)) {}

    z3::expr andOf(const z3::expr& a, const z3::expr& b) {
        if (a.is_false() || b.is_false()) return falseValue_;
        if (a.is_true()) return b;
        if (b.is_true()) return a;
        return a && b;
    }
    z3::expr orOf(const z3::expr& a, const z3::expr& b) {
        if (a.is_true() || b.is_true()) return trueValue_;
        if (a.is_false()) return b;
        if (b.is_false()) return a;
        return a || b;
    }
    Dual constant(bool value) { return value ? Dual{trueValue_, falseValue_} : Dual{falseValue_, trueValue_}; }
    Dual unknown() { return {falseValue_, falseValue_}; }
    Dual invert(const Dual& a) { return {a.zero, a.one}; }
    Dual both(const Dual& a, const Dual& b) { return {andOf(a.one, b.one), orOf(a.zero, b.zero)}; }
    Dual either(const Dual& a, const Dual& b) { return {orOf(a.one, b.one), andOf(a.zero, b.zero)}; }
    Dual exclusive(const Dual& a, const Dual& b) {
        return {orOf(andOf(a.one, b.zero), andOf(a.zero, b.one)), orOf(andOf(a.one, b.one), andOf(a.zero, b.zero))};
    }
    Dual mux(const Dual& select, const Dual& high, const Dual& low) {
        return {orOf(orOf(andOf(select.one, high.one), andOf(select.zero, low.one)), andOf(high.one, low.one)),
                orOf(orOf(andOf(select.one, high.zero), andOf(select.zero, low.zero)), andOf(high.zero, low.zero))};
    }
    // A fresh signal so that shared logic is not copied into every use.
    Dual name(const Dual& value, bool binary) {
        if (value.one.is_true() || value.one.is_false() || value.one.is_const()) return value;
        z3::expr one = context_.bool_const(("n" + std::to_string(names_++)).c_str());
        constraints_.push_back(one == value.one);
        if (binary) return {one, !one};
        z3::expr zero = context_.bool_const(("n" + std::to_string(names_++)).c_str());
        constraints_.push_back(zero == value.zero);
        return {one, zero};
    }

    Dual run(const Program& program, const std::vector<Dual>& variables) {
        std::vector<Dual> stack;
        stack.reserve(16);
        for (const Instruction& instruction : program.code) {
            switch (instruction.op) {
                case OpInput: stack.push_back(variables[instruction.operand]); break;
                case OpAnd: {
                    Dual b = stack.back();
                    stack.pop_back();
                    stack.back() = both(stack.back(), b);
                    break;
                }
                case OpOr: {
                    Dual b = stack.back();
                    stack.pop_back();
                    stack.back() = either(stack.back(), b);
                    break;
                }
                case OpXor: {
                    Dual b = stack.back();
                    stack.pop_back();
                    stack.back() = exclusive(stack.back(), b);
                    break;
                }
                case OpNot: stack.back() = invert(stack.back()); break;
                case OpZero: stack.push_back(constant(false)); break;
                case OpOne: stack.push_back(constant(true)); break;
            }
        }
        return stack[0];
    }

    Dual compute(const Gate& gate, const std::vector<Dual>& vars, const Dual& state) {
        switch (gate.kind) {
            case GateKind::Comb:
            case GateKind::ClockGate:
                return run(*gate.main, vars);
            case GateKind::Latch: {
                Dual held = mux(run(*gate.enable, vars), run(*gate.data, vars), unknown());
                return run(*gate.main, {held, invert(held)});
            }
            case GateKind::FlopOutput: {
                Dual held = state;
                if (gate.data) held = mux(run(*gate.data, vars), constant(true), held);
                if (gate.enable) held = mux(run(*gate.enable, vars), constant(false), held);
                return run(*gate.main, {held, invert(held)});
            }
            case GateKind::Capture: {
                const Flop& flop = design_.flops[gate.flop];
                if (flop.domain != clock_ || flop.negativeEdge) return state;
                Dual next = run(*gate.main, vars);
                Dual enable = constant(true);
                for (int k = gate.variableCount; k < gate.inputCount; ++k) enable = both(enable, vars[k]);
                return mux(enable, next, state);
            }
        }
        return unknown();
    }

    // loaded state and pattern inputs are the free variables
    Dual loaded(int flop) {
        if (design_.flops[flop].chain < 0) return unknown();
        auto found = loadVars_.find(flop);
        if (found == loadVars_.end())
            found = loadVars_.emplace(flop, context_.bool_const(("s" + std::to_string(flop)).c_str())).first;
        return {found->second, !found->second};
    }

    Dual source(int net) {
        switch (design_.sourceKind[net]) {
            case SourceKind::Zero: return constant(false);
            case SourceKind::One: return constant(true);
            case SourceKind::Unknown: return unknown();
            default: break;
        }
        if (net == design_.scanEnableNet) return constant(false);
        for (auto [hold, value] : design_.holdNets)
            if (hold == net) return constant(value);
        for (int clock : design_.clockNets)
            if (clock == net) return constant(false);
        auto input = inputIndex_.find(net);
        if (input == inputIndex_.end()) return unknown();
        auto found = inputVars_.find(input->second);
        if (found == inputVars_.end())
            found = inputVars_.emplace(input->second, context_.bool_const(("i" + std::to_string(input->second)).c_str()))
                        .first;
        return {found->second, !found->second};
    }

    void indexInputs() {
        for (size_t k = 0; k < design_.patternInputs.size(); ++k) inputIndex_[design_.patternInputs[k]] = (int)k;
    }

    // good machine, frame 1 and 2, and the launched state
    Dual good(int frame, int net) {
        auto& memo = frame == 1 ? good1_ : good2_;
        auto found = memo.find(net);
        if (found != memo.end()) return found->second;
        Dual value = unknown();
        int g = design_.driverGate[net];
        if (g < 0) {
            value = source(net);
        } else {
            ++size_;
            const Gate& gate = design_.gates[g];
            std::vector<Dual> vars;
            for (int k = 0; k < gate.inputCount; ++k) vars.push_back(good(frame, design_.gateInputs[gate.firstInput + k]));
            Dual state = gate.flop >= 0 ? (frame == 1 ? loaded(gate.flop) : launched(gate.flop)) : unknown();
            value = name(compute(gate, vars, state), false);
        }
        memo.emplace(net, value);
        return value;
    }

    Dual launched(int flop) {
        auto found = launched_.find(flop);
        if (found != launched_.end()) return found->second;
        const Flop& f = design_.flops[flop];
        Dual value = loaded(flop);
        if (f.domain == clock_ && !f.negativeEdge) value = good(1, f.nextNet);
        launched_.emplace(flop, value);
        return value;
    }

    const Design& design() const { return design_; }
    z3::context& context() { return context_; }
    std::vector<z3::expr>& constraints() { return constraints_; }
    std::map<int, z3::expr>& loadVars() { return loadVars_; }
    std::map<int, z3::expr>& inputVars() { return inputVars_; }
    long size() const { return size_; }
    void grow() { ++size_; }

private:
    z3::context& context_;
    const Design& design_;
    int clock_;
    z3::expr trueValue_, falseValue_;
    std::unordered_map<int, Dual> good1_, good2_, launched_;
    std::map<int, z3::expr> loadVars_, inputVars_;
    std::unordered_map<int, int> inputIndex_;
    std::vector<z3::expr> constraints_;
    long names_ = 0;
    long size_ = 0;
};

enum class Outcome { Test, Redundant, Aborted };

struct Cube {
    int fault = -1;
    int clock = 0;
    Outcome outcome = Outcome::Aborted;
    std::vector<std::pair<int, int8_t>> load;     // flop, value
    std::vector<std::pair<int, int8_t>> inputs;   // input, value
    std::vector<std::pair<int, int8_t>> spareLoad, spareInputs;
};

const long kMaxGates = 400000;

// Frame 2 fan-out cone of a fault site, gates in level order; false when it
// grows past kMaxGates
bool frameTwoCone(const Design& design, const FaultSite& site, std::vector<int>& order) {
    std::vector<char> inCone(design.gates.size(), 0);
    auto enter = [&](int g) {
        if (!inCone[g]) {
            inCone[g] = 1;
            order.push_back(g);
        }
    };
    if (site.output) {
        for (int g : design.fanout[site.net]) enter(g);
    } else {
        for (int g : design.instanceGates[site.instance]) {
            const Gate& gate = design.gates[g];
            for (int k = 0; k < gate.inputCount; ++k)
                if (design.gateInputPins[gate.firstInput + k] == site.pin) enter(g);
        }
    }
    for (size_t k = 0; k < order.size(); ++k) {
        const Gate& gate = design.gates[order[k]];
        if (gate.kind == GateKind::Capture) continue;
        for (int g : design.fanout[gate.output]) enter(g);
        if (order.size() > (size_t)kMaxGates) return false;
    }
    std::sort(order.begin(), order.end());
    return true;
}

Cube solveClock(const Design& design, const Fault& fault, int faultIndex, int clock, unsigned resourceLimit) {
    Cube cube;
    cube.fault = faultIndex;
    cube.clock = clock;
    z3::context context;
    Encoder encoder(context, design, clock);
    encoder.indexInputs();
    const FaultSite& site = fault.site;
    bool rise = site.type == SlowToRise;
    int initial = rise ? 0 : 1;

    // frame 2 fan-out cone of the site
    std::vector<int> order;
    if (!frameTwoCone(design, site, order)) return cube;

    std::unordered_map<int, Dual> faulty;
    auto faultyValue = [&](int net) -> Dual {
        if (site.output && net == site.net) return encoder.constant(initial);
        auto found = faulty.find(net);
        if (found != faulty.end()) return found->second;
        return encoder.good(2, net);
    };
    z3::expr detect = context.bool_val(false);
    int observed = 0;
    for (int g : order) {
        const Gate& gate = design.gates[g];
        std::vector<Dual> vars;
        for (int k = 0; k < gate.inputCount; ++k) {
            int index = gate.firstInput + k;
            if (!site.output && gate.instance == site.instance && design.gateInputPins[index] == site.pin)
                vars.push_back(encoder.constant(initial));
            else
                vars.push_back(faultyValue(design.gateInputs[index]));
        }
        Dual state = gate.flop >= 0 ? encoder.launched(gate.flop) : encoder.unknown();
        Dual value = encoder.compute(gate, vars, state);
        encoder.grow();
        if (encoder.size() > kMaxGates) return cube;
        if (gate.kind == GateKind::Capture) {
            if (design.flops[gate.flop].chain < 0) continue;
            Dual reference = encoder.good(2, gate.output);
            detect = encoder.orOf(detect, encoder.orOf(encoder.andOf(reference.one, value.zero),
                                                       encoder.andOf(reference.zero, value.one)));
            ++observed;
            continue;
        }
        if (site.output && gate.output == site.net) continue;
        faulty.insert_or_assign(gate.output, encoder.name(value, false));
    }
    if (!observed || detect.is_false()) {
        cube.outcome = Outcome::Redundant;
        return cube;
    }

    Dual before = encoder.good(1, site.net);
    Dual after = encoder.good(2, site.net);
    // propositional solver: simplify, clausify, then the SAT core
    z3::solver solver =
        (z3::tactic(context, "simplify") & z3::tactic(context, "tseitin-cnf") & z3::tactic(context, "sat")).mk_solver();
    z3::params params(context);
    params.set("rlimit", resourceLimit);
    solver.set(params);
    for (auto& constraint : encoder.constraints()) solver.add(constraint);
    solver.add(initial ? before.one : before.zero);
    solver.add(initial ? after.zero : after.one);
    solver.add(detect);
    z3::check_result result = solver.check();
    if (result == z3::unsat) {
        cube.outcome = Outcome::Redundant;
        return cube;
    }
    if (result != z3::sat) return cube;
    z3::model model = solver.get_model();
    for (auto& [flop, variable] : encoder.loadVars())
        cube.load.push_back({flop, (int8_t)(model.eval(variable, true).is_true() ? 1 : 0)});
    for (auto& [input, variable] : encoder.inputVars())
        cube.inputs.push_back({input, (int8_t)(model.eval(variable, true).is_true() ? 1 : 0)});
    cube.outcome = Outcome::Test;
    return cube;
}

// And-inverter graph of one fault's two frames. A literal is twice the node
// plus the inversion; node 0 is the constant, so literal 0 is false and 1 is
// true. Shared logic is hashed, and only what the constraints reach goes to
// the solver, as clauses.
class Graph {
public:
    Graph() { nodes_.push_back({-1, -1}); }

    int variable() {
        nodes_.push_back({-1, -1});
        return 2 * ((int)nodes_.size() - 1);
    }
    int both(int a, int b) {
        if (a == 0 || b == 0 || (a ^ 1) == b) return 0;
        if (a == 1 || a == b) return b;
        if (b == 1) return a;
        if (a > b) std::swap(a, b);
        uint64_t key = (uint64_t)a << 32 | (uint32_t)b;
        auto found = hash_.find(key);
        if (found != hash_.end()) return found->second;
        nodes_.push_back({a, b});
        int literal = 2 * ((int)nodes_.size() - 1);
        hash_.emplace(key, literal);
        return literal;
    }
    int either(int a, int b) { return both(a ^ 1, b ^ 1) ^ 1; }
    int size() const { return (int)nodes_.size(); }
    const std::pair<int, int>& node(int index) const { return nodes_[index]; }

private:
    std::vector<std::pair<int, int>> nodes_;
    std::unordered_map<uint64_t, int> hash_;
};

struct Rails {
    int one, zero;
};

class GraphEncoder {
public:
    GraphEncoder(const Design& design, int clock, Graph& graph)
        : design_(design), clock_(clock), graph_(graph), good1_(design.netCount, {-1, -1}),
          good2_(design.netCount, {-1, -1}), launched_(design.flops.size(), {-1, -1}),
          loadVars_(design.flops.size(), -1), inputVars_(design.patternInputs.size(), -1) {
        for (size_t k = 0; k < design.patternInputs.size(); ++k) inputIndex_[design.patternInputs[k]] = (int)k;
        for (auto [hold, value] : design.holdNets) holds_[hold] = value;
        for (int clockNet : design.clockNets) holds_[clockNet] = 0;
        holds_[design.scanEnableNet] = 0;
    }

    Rails constant(bool value) { return value ? Rails{1, 0} : Rails{0, 1}; }
    Rails unknown() { return {0, 0}; }
    Rails invert(Rails a) { return {a.zero, a.one}; }
    Rails both(Rails a, Rails b) { return {graph_.both(a.one, b.one), graph_.either(a.zero, b.zero)}; }
    Rails either(Rails a, Rails b) { return {graph_.either(a.one, b.one), graph_.both(a.zero, b.zero)}; }
    Rails exclusive(Rails a, Rails b) {
        return {graph_.either(graph_.both(a.one, b.zero), graph_.both(a.zero, b.one)),
                graph_.either(graph_.both(a.one, b.one), graph_.both(a.zero, b.zero))};
    }
    Rails mux(Rails select, Rails high, Rails low) {
        return {graph_.either(graph_.either(graph_.both(select.one, high.one), graph_.both(select.zero, low.one)),
                              graph_.both(high.one, low.one)),
                graph_.either(graph_.either(graph_.both(select.one, high.zero), graph_.both(select.zero, low.zero)),
                              graph_.both(high.zero, low.zero))};
    }

    Rails run(const Program& program, const Rails* variables) {
        Rails stack[32];
        int top = 0;
        for (const Instruction& instruction : program.code) {
            switch (instruction.op) {
                case OpInput: stack[top++] = variables[instruction.operand]; break;
                case OpAnd: --top; stack[top - 1] = both(stack[top - 1], stack[top]); break;
                case OpOr: --top; stack[top - 1] = either(stack[top - 1], stack[top]); break;
                case OpXor: --top; stack[top - 1] = exclusive(stack[top - 1], stack[top]); break;
                case OpNot: stack[top - 1] = invert(stack[top - 1]); break;
                case OpZero: stack[top++] = constant(false); break;
                case OpOne: stack[top++] = constant(true); break;
            }
        }
        return stack[0];
    }

    Rails compute(const Gate& gate, const Rails* vars, Rails state) {
        switch (gate.kind) {
            case GateKind::Comb:
            case GateKind::ClockGate:
                return run(*gate.main, vars);
            case GateKind::Latch: {
                Rails held = mux(run(*gate.enable, vars), run(*gate.data, vars), unknown());
                Rails states[2] = {held, invert(held)};
                return run(*gate.main, states);
            }
            case GateKind::FlopOutput: {
                Rails held = state;
                if (gate.data) held = mux(run(*gate.data, vars), constant(true), held);
                if (gate.enable) held = mux(run(*gate.enable, vars), constant(false), held);
                Rails states[2] = {held, invert(held)};
                return run(*gate.main, states);
            }
            case GateKind::Capture: {
                const Flop& flop = design_.flops[gate.flop];
                if (flop.domain != clock_ || flop.negativeEdge) return state;
                Rails next = run(*gate.main, vars);
                Rails enable = constant(true);
                for (int k = gate.variableCount; k < gate.inputCount; ++k) enable = both(enable, vars[k]);
                return mux(enable, next, state);
            }
        }
        return unknown();
    }

    Rails loaded(int flop) {
        if (design_.flops[flop].chain < 0) return unknown();
        if (loadVars_[flop] < 0) loadVars_[flop] = graph_.variable();
        return {loadVars_[flop], loadVars_[flop] ^ 1};
    }

    Rails source(int net) {
        switch (design_.sourceKind[net]) {
            case SourceKind::Zero: return constant(false);
            case SourceKind::One: return constant(true);
            case SourceKind::Unknown: return unknown();
            default: break;
        }
        auto hold = holds_.find(net);
        if (hold != holds_.end()) return constant(hold->second);
        auto input = inputIndex_.find(net);
        if (input == inputIndex_.end()) return unknown();
        int& variable = inputVars_[input->second];
        if (variable < 0) variable = graph_.variable();
        return {variable, variable ^ 1};
    }

    Rails good(int frame, int net) {
        Rails& memo = frame == 1 ? good1_[net] : good2_[net];
        if (memo.one >= 0) return memo;
        Rails value;
        int g = design_.driverGate[net];
        if (g < 0) {
            value = source(net);
        } else {
            ++size_;
            const Gate& gate = design_.gates[g];
            Rails vars[64];
            for (int k = 0; k < gate.inputCount; ++k) vars[k] = good(frame, design_.gateInputs[gate.firstInput + k]);
            Rails state = gate.flop >= 0 ? (frame == 1 ? loaded(gate.flop) : launched(gate.flop)) : unknown();
            value = compute(gate, vars, state);
        }
        (frame == 1 ? good1_[net] : good2_[net]) = value;
        return value;
    }

    Rails launched(int flop) {
        if (launched_[flop].one >= 0) return launched_[flop];
        const Flop& f = design_.flops[flop];
        Rails value = loaded(flop);
        if (f.domain == clock_ && !f.negativeEdge) value = good(1, f.nextNet);
        launched_[flop] = value;
        return value;
    }

    long size() const { return size_; }
    void grow() { ++size_; }
    const std::vector<int>& loadVars() const { return loadVars_; }
    const std::vector<int>& inputVars() const { return inputVars_; }

private:
    const Design& design_;
    int clock_;
    Graph& graph_;
    std::vector<Rails> good1_, good2_, launched_;
    std::vector<int> loadVars_, inputVars_;
    std::unordered_map<int, int> inputIndex_;
    std::unordered_map<int, int> holds_;
    long size_ = 0;
};

// Clauses of the graph cone under `roots` into a fresh solver, every root
// asserted. Returns the solver's answer and the values of the graph's
// variables that the clauses hold (-1 for the others).
Z3_lbool solveGraph(const Graph& graph, const std::vector<int>& roots, unsigned resourceLimit,
                    std::vector<int8_t>& values) {
    std::vector<char> used(graph.size(), 0);
    std::vector<int> stack;
    for (int root : roots) stack.push_back(root >> 1);
    std::vector<int> cone;
    while (!stack.empty()) {
        int n = stack.back();
        stack.pop_back();
        if (n == 0 || used[n]) continue;
        used[n] = 1;
        cone.push_back(n);
        auto [a, b] = graph.node(n);
        if (a >= 0) {
            stack.push_back(a >> 1);
            stack.push_back(b >> 1);
        }
    }

    Z3_config config = Z3_mk_config();
    Z3_context context = Z3_mk_context(config);
    Z3_del_config(config);
    Z3_set_error_handler(context, nullptr);
    Z3_sort boolean = Z3_mk_bool_sort(context);
    std::vector<Z3_ast> positive(graph.size(), nullptr), negative(graph.size(), nullptr);
    for (int n : cone) {
        positive[n] = Z3_mk_const(context, Z3_mk_int_symbol(context, n), boolean);
        negative[n] = Z3_mk_not(context, positive[n]);
    }
    auto literal = [&](int value) { return value & 1 ? negative[value >> 1] : positive[value >> 1]; };

    Z3_tactic tactic = Z3_mk_tactic(context, "sat");
    Z3_tactic_inc_ref(context, tactic);
    Z3_solver solver = Z3_mk_solver_from_tactic(context, tactic);
    Z3_solver_inc_ref(context, solver);
    Z3_params params = Z3_mk_params(context);
    Z3_params_inc_ref(context, params);
    Z3_params_set_uint(context, params, Z3_mk_string_symbol(context, "rlimit"), resourceLimit);
    Z3_solver_set_params(context, solver, params);

    for (int n : cone) {
        auto [a, b] = graph.node(n);
        if (a < 0) continue;
        Z3_ast out = positive[n], notOut = negative[n];
        Z3_ast first[2] = {notOut, literal(a)};
        Z3_ast second[2] = {notOut, literal(b)};
        Z3_ast third[3] = {out, literal(a ^ 1), literal(b ^ 1)};
        Z3_solver_assert(context, solver, Z3_mk_or(context, 2, first));
        Z3_solver_assert(context, solver, Z3_mk_or(context, 2, second));
        Z3_solver_assert(context, solver, Z3_mk_or(context, 3, third));
    }
    for (int root : roots)
        if (root != 1) Z3_solver_assert(context, solver, literal(root));

    Z3_lbool result = Z3_solver_check(context, solver);
    values.assign(graph.size(), -1);
    if (result == Z3_L_TRUE) {
        Z3_model model = Z3_solver_get_model(context, solver);
        Z3_model_inc_ref(context, model);
        for (int n : cone) {
            if (graph.node(n).first >= 0) continue;
            Z3_ast value = nullptr;
            if (Z3_model_eval(context, model, positive[n], true, &value) && value)
                values[n] = Z3_get_bool_value(context, value) == Z3_L_TRUE ? 1 : 0;
        }
        Z3_model_dec_ref(context, model);
    }
    Z3_params_dec_ref(context, params);
    Z3_solver_dec_ref(context, solver);
    Z3_tactic_dec_ref(context, tactic);
    Z3_del_context(context);
    return result;
}

Cube solveClockGraph(const Design& design, const Fault& fault, int faultIndex, int clock, unsigned resourceLimit) {
    Cube cube;
    cube.fault = faultIndex;
    cube.clock = clock;
    Graph graph;
    GraphEncoder encoder(design, clock, graph);
    const FaultSite& site = fault.site;
    bool rise = site.type == SlowToRise;
    int initial = rise ? 0 : 1;

    // frame 2 fan-out cone of the site
    std::vector<int> order;
    if (!frameTwoCone(design, site, order)) return cube;

    std::unordered_map<int, Rails> faulty;
    auto faultyValue = [&](int net) -> Rails {
        if (site.output && net == site.net) return encoder.constant(initial);
        auto found = faulty.find(net);
        if (found != faulty.end()) return found->second;
        return encoder.good(2, net);
    };
    int detect = 0;
    for (int g : order) {
        const Gate& gate = design.gates[g];
        Rails vars[64];
        for (int k = 0; k < gate.inputCount; ++k) {
            int index = gate.firstInput + k;
            if (!site.output && gate.instance == site.instance && design.gateInputPins[index] == site.pin)
                vars[k] = encoder.constant(initial);
            else
                vars[k] = faultyValue(design.gateInputs[index]);
        }
        Rails state = gate.flop >= 0 ? encoder.launched(gate.flop) : encoder.unknown();
        Rails value = encoder.compute(gate, vars, state);
        encoder.grow();
        if (encoder.size() > kMaxGates) return cube;
        if (gate.kind == GateKind::Capture) {
            if (design.flops[gate.flop].chain < 0) continue;
            Rails reference = encoder.good(2, gate.output);
            detect = graph.either(detect, graph.either(graph.both(reference.one, value.zero),
                                                       graph.both(reference.zero, value.one)));
            continue;
        }
        if (site.output && gate.output == site.net) continue;
        faulty[gate.output] = value;
    }
    Rails before = encoder.good(1, site.net);
    Rails after = encoder.good(2, site.net);
    std::vector<int> roots = {initial ? before.one : before.zero, initial ? after.zero : after.one, detect};
    for (int root : roots)
        if (root == 0) {
            cube.outcome = Outcome::Redundant;
            return cube;
        }

    std::vector<int8_t> values;
    Z3_lbool result = solveGraph(graph, roots, resourceLimit, values);
    if (result == Z3_L_FALSE) {
        cube.outcome = Outcome::Redundant;
        return cube;
    }
    if (result != Z3_L_TRUE) return cube;

    // variables outside the clauses are free; they are kept aside and used
    // only when the test fails in simulation without them
    const auto& loads = encoder.loadVars();
    for (size_t flop = 0; flop < loads.size(); ++flop) {
        if (loads[flop] < 0) continue;
        int8_t value = values[loads[flop] >> 1];
        if (value >= 0) cube.load.push_back({(int)flop, value});
        else cube.spareLoad.push_back({(int)flop, 0});
    }
    const auto& inputs = encoder.inputVars();
    for (size_t k = 0; k < inputs.size(); ++k) {
        if (inputs[k] < 0) continue;
        int8_t value = values[inputs[k] >> 1];
        if (value >= 0) cube.inputs.push_back({(int)k, value});
        else cube.spareInputs.push_back({(int)k, 0});
    }
    cube.outcome = Outcome::Test;
    return cube;
}

// Tries each clock with flops on both sides of the fault; redundant only when
// every one is proven so.
Cube solve(const Design& design, const Fault& fault, int faultIndex, unsigned resourceLimit, bool graph) {
    Cube last;
    last.fault = faultIndex;
    last.outcome = Outcome::Redundant;
    bool aborted = false;
    for (int clock = 0; clock < design.captureClocks; ++clock) {
        if (!(fault.clocks >> clock & 1)) continue;
        Cube cube = graph ? solveClockGraph(design, fault, faultIndex, clock, resourceLimit)
                          : solveClock(design, fault, faultIndex, clock, resourceLimit);
        if (cube.outcome == Outcome::Test) return cube;
        if (cube.outcome == Outcome::Aborted) aborted = true;
    }
    if (aborted) last.outcome = Outcome::Aborted;
    return last;
}

// Drops care bits that the test does not need: 63 lanes each leave one group
// of bits unknown, then the largest run of droppable groups that still
// detects is taken.
void relax(Cube& cube, const Engine& engine, FaultMachine& machine, Batch& batch, const Fault& fault) {
    const Design& design = engine.design;

    // free variables left as X, unless the test needs them in three values
    if (!cube.spareLoad.empty() || !cube.spareInputs.empty()) {
        batch.clock = cube.clock;
        batch.count = 1;
        batch.load.assign(design.flops.size(), wordX());
        batch.inputs.assign(design.patternInputs.size(), wordX());
        for (auto [flop, value] : cube.load) batch.load[flop] = value ? Word{1, 0} : Word{0, 1};
        for (auto [input, value] : cube.inputs) batch.inputs[input] = value ? Word{1, 0} : Word{0, 1};
        engine.simulator.simulate(batch);
        if (!(machine.detect(batch, fault.site) & 1)) {
            cube.load.insert(cube.load.end(), cube.spareLoad.begin(), cube.spareLoad.end());
            cube.inputs.insert(cube.inputs.end(), cube.spareInputs.begin(), cube.spareInputs.end());
            std::sort(cube.load.begin(), cube.load.end());
            std::sort(cube.inputs.begin(), cube.inputs.end());
        }
        cube.spareLoad.clear();
        cube.spareInputs.clear();
    }

    std::vector<std::pair<int, int8_t>> bits;           // flop index, or flops + input index
    int flops = (int)design.flops.size();
    for (auto& entry : cube.load) bits.push_back(entry);
    for (auto& entry : cube.inputs) bits.push_back({flops + entry.first, entry.second});
    if (bits.size() < 8) return;
    int groups = std::min<int>(63, (int)bits.size());
    auto groupOf = [&](size_t k) { return (int)(k * groups / bits.size()); };

    auto run = [&](const std::vector<uint64_t>& keep) {
        batch.clock = cube.clock;
        batch.count = 64;
        batch.load.assign(flops, wordX());
        batch.inputs.assign(design.patternInputs.size(), wordX());
        for (size_t k = 0; k < bits.size(); ++k) {
            Word& word = bits[k].first < flops ? batch.load[bits[k].first] : batch.inputs[bits[k].first - flops];
            uint64_t lanes = keep[k];
            if (bits[k].second) word.one |= lanes;
            else word.zero |= lanes;
        }
        engine.simulator.simulate(batch);
        return machine.detect(batch, fault.site);
    };

    std::vector<uint64_t> keep(bits.size());
    for (size_t k = 0; k < bits.size(); ++k) keep[k] = ~(2ull << groupOf(k));
    uint64_t single = run(keep);
    if (!(single & 1)) return;
    std::vector<int> droppable;
    for (int g = 0; g < groups; ++g)
        if (single >> (g + 1) & 1) droppable.push_back(g);
    if (droppable.empty()) return;

    // lane j drops the first ceil(j * n / 63) droppable groups
    std::vector<int> dropAt(groups, 64);
    for (size_t d = 0; d < droppable.size(); ++d) {
        int lane = (int)((d * 63 + droppable.size() - 1) / droppable.size()) + 1;
        dropAt[droppable[d]] = std::min(lane, 63);
    }
    for (size_t k = 0; k < bits.size(); ++k) {
        int from = dropAt[groupOf(k)];
        keep[k] = from >= 64 ? ~0ull : ((1ull << from) - 1);
    }
    uint64_t prefix = run(keep);
    int best = 63 - __builtin_clzll(prefix);
    std::vector<std::pair<int, int8_t>> load, inputs;
    for (size_t k = 0; k < bits.size(); ++k) {
        if (!(keep[k] >> best & 1)) continue;
        if (bits[k].first < flops) load.push_back(bits[k]);
        else inputs.push_back({bits[k].first - flops, bits[k].second});
    }
    cube.load = load;
    cube.inputs = inputs;
}

bool merge(TestPattern& pattern, const Cube& cube) {
    if (pattern.clock != cube.clock) return false;
    for (auto [flop, value] : cube.load)
        if (pattern.state[flop] >= 0 && pattern.state[flop] != value) return false;
    for (auto [input, value] : cube.inputs)
        if (pattern.inputs[input] >= 0 && pattern.inputs[input] != value) return false;
    for (auto [flop, value] : cube.load) pattern.state[flop] = value;
    for (auto [input, value] : cube.inputs) pattern.inputs[input] = value;
    return true;
}

}  // namespace

DeterministicResult runDeterministic(Engine& engine, std::vector<TestPattern>& patterns, Random& random,
                                     const DeterministicLimits& limits, int threads,
                                     const std::function<void(const std::string&)>& note) {
    DeterministicResult result;
    auto start = std::chrono::steady_clock::now();
    const Design& design = engine.design;
    auto& faults = engine.list.faults;
    std::vector<char> tried(faults.size(), 0), aborted(faults.size(), 0);
    Batch batch;
    std::vector<std::unique_ptr<FaultMachine>> machines;
    std::vector<Batch> batches(std::max(1, threads));
    for (int w = 0; w < std::max(1, threads); ++w)
        machines.push_back(std::make_unique<FaultMachine>(engine.simulator));

    // targets spread over the design, so one round's tests seldom share care bits
    std::vector<int> order(faults.size());
    for (size_t f = 0; f < faults.size(); ++f) order[f] = (int)f;
    std::sort(order.begin(), order.end(), [](int a, int b) {
        auto hash = [](uint64_t x) {
            x = (x ^ (x >> 31)) * 0x7fb5d329728ea185ull;
            x = (x ^ (x >> 27)) * 0x81dadef4bc2dd44dull;
            return x ^ (x >> 33);
        };
        return hash(a) < hash(b);
    });
    auto open = [&](int f) {
        const Fault& fault = faults[f];
        return fault.transition() && fault.result == FaultClass::NotDetected && !fault.io;
    };

    auto fill = [&](TestPattern& pattern) {
        uint64_t bits = 0;
        int left = 0;
        auto bit = [&]() {
            if (!left) {
                bits = random.next();
                left = 64;
            }
            --left;
            int value = bits & 1;
            bits >>= 1;
            return (int8_t)value;
        };
        for (int flop : design.scanFlops)
            if (pattern.state[flop] < 0) pattern.state[flop] = bit();
        for (auto& value : pattern.inputs)
            if (value < 0) value = bit();
    };

    // one round: solve, relax, merge, fill, grade with dropping
    auto round = [&](const std::string& label, const std::vector<int>& targets, unsigned resourceLimit) {
        for (int f : targets) tried[f] = 1;
        result.targeted += (int)targets.size();
        std::vector<Cube> cubes(targets.size());
        parallelFor((int)targets.size(), threads, [&](int worker, int index) {
            const Fault& fault = faults[targets[index]];
            cubes[index] = solve(design, fault, targets[index], resourceLimit, limits.graphEncoding);
            if (cubes[index].outcome == Outcome::Test)
                relax(cubes[index], engine, *machines[worker], batches[worker], fault);
        }, 1);

        // compaction: first fit, the largest cubes first when every fault is targeted
        std::vector<int> placing;
        for (size_t k = 0; k < cubes.size(); ++k) {
            Cube& cube = cubes[k];
            aborted[cube.fault] = cube.outcome == Outcome::Aborted;
            if (cube.outcome == Outcome::Redundant) {
                result.redundant.push_back(cube.fault);
                faults[cube.fault].result = FaultClass::Redundant;
                faults[cube.fault].proof = Proof::Solver;
            }
            if (cube.outcome == Outcome::Test) placing.push_back((int)k);
        }
        if (limits.everyFault)
            std::stable_sort(placing.begin(), placing.end(), [&](int a, int b) {
                return cubes[a].load.size() + cubes[a].inputs.size() > cubes[b].load.size() + cubes[b].inputs.size();
            });
        std::vector<TestPattern> fresh;
        std::vector<std::vector<int>> owners;
        for (int k : placing) {
            const Cube& cube = cubes[k];
            bool placed = false;
            for (size_t p = 0; p < fresh.size() && !placed; ++p)
                if (merge(fresh[p], cube)) {
                    owners[p].push_back(cube.fault);
                    placed = true;
                }
            if (!placed) {
                TestPattern pattern;
                pattern.clock = cube.clock;
                pattern.state.assign(design.flops.size(), -1);
                pattern.inputs.assign(design.patternInputs.size(), -1);
                merge(pattern, cube);
                fresh.push_back(pattern);
                owners.push_back({cube.fault});
            }
        }
        result.cubes += (int)placing.size();
        result.merged += (int)fresh.size();

        // random fills of each merged cube, then grade with dropping
        std::vector<TestPattern> filled;
        for (int copy = 0; copy < limits.fills; ++copy)
            for (auto& cube : fresh) {
                TestPattern pattern = cube;
                fill(pattern);
                filled.push_back(std::move(pattern));
            }
        // A target of one clock's logic can get its test from the other clock
        // (a fault with flops of both on each side), and a batch simulates one
        // capture clock, so a group ends where the clock changes.
        int keptBefore = (int)patterns.size();
        for (size_t first = 0, next = 0; first < filled.size(); first = next) {
            std::vector<const TestPattern*> group;
            for (next = first; next < filled.size() && next < first + 64 && filled[next].clock == filled[first].clock;
                 ++next)
                group.push_back(&filled[next]);
            engine.loadBatch(batch, group);
            engine.simulator.simulate(batch);
            std::vector<std::pair<int, uint64_t>> detections;
            engine.gradeBatch(batch, 0, &detections);
            uint64_t useful = 0;
            for (auto& [fault, mask] : detections) useful |= mask & (~mask + 1);
            for (size_t b = 0; b < group.size(); ++b)
                if (useful >> b & 1) patterns.push_back(filled[first + b]);
        }
        int tests = 0, missed = 0, redundant = 0, unsolved = 0;
        int kept = (int)patterns.size() - keptBefore;
        for (auto& cube : cubes) {
            if (cube.outcome == Outcome::Redundant) ++redundant;
            if (cube.outcome == Outcome::Aborted) ++unsolved;
        }
        for (size_t p = 0; p < owners.size(); ++p)
            for (int f : owners[p]) {
                ++tests;
                if (faults[f].result != FaultClass::Detected) ++missed;
            }
        result.detected += tests - missed;
        result.missed += missed;
        result.patterns += kept;
        double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
        note("deterministic " + label + ": " + std::to_string(targets.size()) + " targets, " +
             std::to_string(tests) + " tests in " + std::to_string(fresh.size()) + " cubes, " +
             std::to_string(redundant) + " redundant, " + std::to_string(unsolved) + " aborted, " +
             std::to_string(missed) + " not confirmed, " + std::to_string(kept) +
             " patterns kept, transition test coverage " + std::to_string(engine.coverage(true, true)) + "% (clk " +
             std::to_string(engine.coverage(true, true, 0)) + "%), " + std::to_string((int)seconds) + " s");
    };

    if (!limits.everyFault) {
        // each clock's share of the targets follows its count of undetected faults
        std::vector<long> count(design.captureClocks, 0);
        long countAll = 0;
        for (const Fault& fault : faults)
            if (fault.transition() && fault.result == FaultClass::NotDetected && !fault.io &&
                fault.group < design.captureClocks) {
                ++count[fault.group];
                ++countAll;
            }
        for (int clock = 0; clock < design.captureClocks; ++clock) {
            int roundsLeft = limits.rounds;
            int budget = countAll ? (int)((double)limits.faults * count[clock] / countAll) : 0;
            budget = std::max(budget, std::min(limits.roundSize, (int)count[clock]));
            int targeted = 0;
            while (roundsLeft-- > 0 && targeted < budget) {
                std::vector<int> targets;
                for (int f : order) {
                    if ((int)targets.size() >= std::min(limits.roundSize, budget - targeted)) break;
                    if (!tried[f] && open(f) && faults[f].group == clock) targets.push_back(f);
                }
                if (targets.empty()) break;
                targeted += (int)targets.size();
                round(design.domains[clock], targets, limits.resourceLimit);
            }
        }
    } else {
        // every open fault of each clock's logic, the units with most undetected faults first
        std::vector<long> unitOpen(engine.list.unitNames.size(), 0);
        for (int f = 0; f < (int)faults.size(); ++f)
            if (open(f)) unitOpen[faults[f].unit]++;
        for (int clock = 0; clock < design.captureClocks; ++clock) {
            std::vector<int> queue;
            for (int f : order)
                if (open(f) && faults[f].group == clock) queue.push_back(f);
            std::stable_sort(queue.begin(), queue.end(), [&](int a, int b) {
                long ua = unitOpen[faults[a].unit], ub = unitOpen[faults[b].unit];
                if (ua != ub) return ua > ub;
                return faults[a].unit < faults[b].unit;
            });
            size_t next = 0;
            auto capped = [&]() { return limits.faults > 0 && result.targeted >= limits.faults; };
            while (next < queue.size() && !capped()) {
                std::vector<int> targets;
                while (next < queue.size() && (int)targets.size() < limits.roundSize &&
                       (limits.faults <= 0 || result.targeted + (int)targets.size() < limits.faults)) {
                    int f = queue[next++];
                    if (open(f)) targets.push_back(f);
                }
                if (!targets.empty()) round(design.domains[clock], targets, limits.resourceLimit);
            }
        }

        // second pass on the aborted faults with a higher limit
        if (limits.retryLimit > limits.resourceLimit && limits.retries > 0) {
            for (int clock = 0; clock < design.captureClocks; ++clock) {
                std::vector<int> queue;
                for (int f : order)
                    if (aborted[f] && open(f) && faults[f].group == clock) queue.push_back(f);
                size_t next = 0;
                while (next < queue.size() && result.retried < limits.retries) {
                    std::vector<int> targets;
                    while (next < queue.size() && (int)targets.size() < limits.roundSize &&
                           result.retried + (int)targets.size() < limits.retries) {
                        int f = queue[next++];
                        if (open(f)) targets.push_back(f);
                    }
                    if (targets.empty()) break;
                    result.retried += (int)targets.size();
                    result.targeted -= (int)targets.size();
                    round(design.domains[clock] + " retry", targets, limits.retryLimit);
                }
            }
        }
    }
    for (size_t f = 0; f < faults.size(); ++f)
        if (aborted[f] && faults[f].result == FaultClass::NotDetected) ++result.aborted;
    result.seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    return result;
}

// The solver must find a test for every fault that simulation detected.
int checkEncoding(Engine& engine, int count, int threads, bool graph, std::string& report) {
    const Design& design = engine.design;
    std::vector<int> picks;
    const auto& faults = engine.list.faults;
    int step = 0;
    for (int f = 0; f < (int)faults.size(); ++f)
        if (faults[f].transition() && faults[f].result == FaultClass::Detected && faults[f].group == 0 &&
            (step++ % 97) == 0 && (int)picks.size() < count)
            picks.push_back(f);
    std::vector<Cube> cubes(picks.size());
    parallelFor((int)picks.size(), threads, [&](int, int index) {
        cubes[index] = solve(design, faults[picks[index]], picks[index], 50000000, graph);
    }, 1);
    int wrong = 0, tests = 0, aborted = 0;
    for (auto& cube : cubes) {
        if (cube.outcome == Outcome::Redundant) {
            ++wrong;
            if (wrong <= 5) report += " " + faultName(design, faults[cube.fault]) + "/" + faultTypeName(faults[cube.fault].site.type);
        }
        if (cube.outcome == Outcome::Test) ++tests;
        if (cube.outcome == Outcome::Aborted) ++aborted;
    }
    report = std::to_string(picks.size()) + " detected faults: " + std::to_string(tests) + " tests, " +
             std::to_string(aborted) + " aborted, " + std::to_string(wrong) + " called redundant" + report;
    return wrong;
}
