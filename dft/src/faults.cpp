#include "faults.h"

#include <algorithm>
#include <functional>
#include <map>
#include <set>

const char* faultClassName(FaultClass value) {
    switch (value) {
        case FaultClass::Detected: return "DT";
        case FaultClass::NotDetected: return "ND";
        case FaultClass::NotDetectedIo: return "ND-io";
        case FaultClass::Clock: return "UT-clock";
        case FaultClass::Scan: return "UT-scan";
        case FaultClass::Tied: return "UT-tied";
        case FaultClass::Tap: return "UT-tap";
        case FaultClass::Crossing: return "UT-crossing";
        case FaultClass::Redundant: return "UT-redundant";
    }
    return "?";
}

const char* faultTypeName(FaultType type) {
    switch (type) {
        case SlowToRise: return "str";
        case SlowToFall: return "stf";
        case StuckAt0: return "sa0";
        case StuckAt1: return "sa1";
    }
    return "?";
}

bool untestable(FaultClass value) {
    return value != FaultClass::Detected && value != FaultClass::NotDetected && value != FaultClass::NotDetectedIo;
}

std::string faultName(const Design& design, const Fault& fault) {
    return design.instanceName(fault.site.instance) + "/" + design.pinName(fault.site.instance, fault.site.pin);
}

std::string unitOf(const std::string& instance) {
    if (instance.rfind("u_", 0) != 0) return "(top)";
    size_t stop = instance.find_first_of(".[/");
    std::string unit = instance.substr(0, stop);
    // table_0, reorder_3 and the like count as one unit
    size_t underscore = unit.find_last_of('_');
    if (underscore != std::string::npos && underscore > 1 &&
        unit.find_first_not_of("0123456789", underscore + 1) == std::string::npos)
        unit = unit.substr(0, underscore);
    return unit;
}

namespace {

int constantOf(Word value) {
    if (value.one == ~0ull) return 1;
    if (value.zero == ~0ull) return 0;
    return -1;
}

bool isScanPin(const std::string& pin) { return pin == "SE" || pin == "SI"; }

}  // namespace

FaultList buildFaults(const Design& design, const Simulator& simulator) {
    const int nets = design.netCount;
    const int instances = (int)design.netlist.instances.size();

    // Clock network, back from every clock pin
    std::vector<char> clockNet(nets, 0);
    std::vector<int> work;
    auto markClock = [&](int net) {
        if (net >= 0 && !clockNet[net]) {
            clockNet[net] = 1;
            work.push_back(net);
        }
    };
    std::vector<std::vector<char>> clockPin(instances);
    for (int i = 0; i < instances; ++i) {
        const Cell* cell = design.cells[i];
        if (!cell || cell->kind == CellKind::Macro) continue;
        clockPin[i].assign(cell->pins.size(), 0);
        std::set<std::string> names;
        if (cell->kind == CellKind::Flop) {
            std::string pin = cell->clockedOn;
            while (!pin.empty() && pin[0] == '!') pin = pin.substr(1);
            names.insert(pin);
        } else if (cell->kind == CellKind::Latch) {
            std::vector<std::string> used;
            compileExpression(cell->enable, used, true);
            names.insert(used.begin(), used.end());
        } else if (cell->kind == CellKind::ClockGate) {
            names = {"CLK", "GCLK"};
        }
        for (size_t p = 0; p < cell->pins.size(); ++p)
            if (names.count(cell->pins[p].name)) {
                clockPin[i][p] = 1;
                markClock(design.pinNets[i][p]);
            }
    }
    for (int net : design.clockNets) markClock(net);
    while (!work.empty()) {
        int net = work.back();
        work.pop_back();
        int gate = design.driverGate[net];
        if (gate < 0) continue;
        const Gate& g = design.gates[gate];
        int inversion;
        if (g.kind == GateKind::ClockGate) {
            const Cell* cell = design.cells[g.instance];
            markClock(design.pinNets[g.instance][cell->pinIndex("CLK")]);
        } else if (g.kind == GateKind::Comb && g.instance >= 0 && design.isBuffer(g.instance, &inversion)) {
            markClock(design.gateInputs[g.firstInput]);
        }
    }

    // Scan enable network, forward from the port
    std::vector<char> scanEnableNet(nets, 0);
    work.assign(1, design.scanEnableNet);
    scanEnableNet[design.scanEnableNet] = 1;
    while (!work.empty()) {
        int net = work.back();
        work.pop_back();
        for (auto [instance, pin] : design.loads[net]) {
            int inversion;
            if (!design.isBuffer(instance, &inversion)) continue;
            const Cell* cell = design.cells[instance];
            int out = design.pinNets[instance][cell->pins[0].output ? 0 : 1];
            if (out >= 0 && !scanEnableNet[out]) {
                scanEnableNet[out] = 1;
                work.push_back(out);
            }
        }
    }

    // Shift-only buffers: every load is a scan input, a lockup latch or a chain output
    std::set<int> lockup;
    std::set<int> chainOutputs;
    for (auto& chain : design.chains) {
        lockup.insert(chain.latches.begin(), chain.latches.end());
        chainOutputs.insert(chain.outputNet);
    }
    std::set<int> otherOutputs;
    for (auto& port : design.netlist.ports)
        if (port.direction != PortDirection::Input)
            for (int net : port.bits)
                if (!chainOutputs.count(net)) otherOutputs.insert(net);
    std::vector<int8_t> scanOnly(nets, -1);
    std::function<bool(int)> shiftOnly = [&](int net) -> bool {
        if (scanOnly[net] >= 0) return scanOnly[net];
        scanOnly[net] = 0;
        if (otherOutputs.count(net)) return false;
        bool any = chainOutputs.count(net) > 0;
        for (auto [instance, pin] : design.loads[net]) {
            const Cell* cell = design.cells[instance];
            if (!cell || cell->pins[pin].output) continue;
            int inversion;
            if (cell->kind == CellKind::Flop && cell->pins[pin].name == "SI") {
                any = true;
            } else if (lockup.count(instance)) {
                any = true;
            } else if (design.isBuffer(instance, &inversion)) {
                int out = design.pinNets[instance][cell->pins[0].output ? 0 : 1];
                if (out < 0 || !shiftOnly(out)) return false;
                any = true;
            } else {
                return false;
            }
        }
        scanOnly[net] = any ? 1 : 0;
        return any;
    };

    // Constants under the straps, without and with the TAP reset
    std::vector<Word> straps, tap;
    std::vector<Word> noInputs;
    std::vector<Word> unknownState(design.flops.size(), wordX());
    simulator.setPorts(straps, noInputs, false, true, false);
    simulator.evaluate(straps, unknownState, -1);
    simulator.setPorts(tap, noInputs, false, true, true);
    simulator.evaluate(tap, unknownState, -1);

    // Flop domains in the combinational fan-in and fan-out
    auto domainBit = [&](int flop) -> uint64_t {
        int domain = design.flops[flop].domain;
        return domain < 0 || domain > 62 ? (1ull << 63) : (1ull << domain);
    };
    std::vector<uint64_t> fanin(nets, 0), fanout(nets, 0);
    for (const Gate& gate : design.gates) {
        if (gate.kind == GateKind::Comb || gate.kind == GateKind::ClockGate) {
            uint64_t mask = 0;
            for (int k = 0; k < gate.inputCount; ++k) mask |= fanin[design.gateInputs[gate.firstInput + k]];
            fanin[gate.output] = mask;
        } else if (gate.kind == GateKind::FlopOutput) {
            fanin[gate.output] = domainBit(gate.flop);
        }
    }
    // A clock gate's enable decides whether the flops behind it load, so it
    // reaches their domain as a D pin does.
    auto captureData = [&](const Gate& gate, int k) {
        if (k >= gate.variableCount) return true;
        return !isScanPin(design.pinName(gate.instance, design.gateInputPins[gate.firstInput + k]));
    };
    for (int index = (int)design.gates.size() - 1; index >= 0; --index) {
        const Gate& gate = design.gates[index];
        for (int k = 0; k < gate.inputCount; ++k) {
            int net = design.gateInputs[gate.firstInput + k];
            if (gate.kind == GateKind::Comb) fanout[net] |= fanout[gate.output];
            else if (gate.kind == GateKind::Capture && captureData(gate, k)) fanout[net] |= domainBit(gate.flop);
        }
    }
    // unknown sources in the fan-in: macro outputs, open nets, unscanned flops
    std::vector<char> unknownIn(nets, 0);
    for (int net = 0; net < nets; ++net)
        if (design.sourceKind[net] == SourceKind::Unknown) unknownIn[net] = 1;
    for (const Gate& gate : design.gates) {
        if (gate.kind == GateKind::Capture) continue;
        char any = gate.kind == GateKind::FlopOutput && design.flops[gate.flop].chain < 0;
        if (gate.kind != GateKind::FlopOutput)
            for (int k = 0; k < gate.inputCount; ++k) any |= unknownIn[design.gateInputs[gate.firstInput + k]];
        unknownIn[gate.output] = any;
    }

    uint64_t captureMask = 0;
    for (int c = 0; c < design.captureClocks; ++c) captureMask |= 1ull << c;

    // unit of each net: its own name's, else the first flop its fan-out reaches
    FaultList list;
    std::map<std::string, int> unitIndex;
    auto unitId = [&](const std::string& name) {
        auto found = unitIndex.find(name);
        if (found != unitIndex.end()) return found->second;
        list.unitNames.push_back(name);
        return unitIndex[name] = (int)list.unitNames.size() - 1;
    };
    unitId("(none)");
    std::vector<int> netUnit(nets, 0);
    for (int index = (int)design.gates.size() - 1; index >= 0; --index) {
        const Gate& gate = design.gates[index];
        int unit = 0;
        if (gate.kind == GateKind::Capture) unit = unitId(unitOf(design.instanceName(gate.instance)));
        else if (gate.kind == GateKind::Comb) unit = netUnit[gate.output];
        if (!unit) continue;
        for (int k = 0; k < gate.inputCount; ++k) {
            int& label = netUnit[design.gateInputs[gate.firstInput + k]];
            if (!label) label = unit;
        }
    }
    for (int c = 0; c < design.captureClocks; ++c) list.groupNames.push_back(design.domains[c]);
    list.groupNames.push_back("other");

    for (int i = 0; i < instances; ++i) {
        const Cell* cell = design.cells[i];
        if (!cell || cell->kind == CellKind::Macro) continue;
        int inversion;
        bool buffer = design.isBuffer(i, &inversion);
        int bufferOutput = buffer ? design.pinNets[i][cell->pins[0].output ? 0 : 1] : -1;
        bool shiftBuffer = buffer && bufferOutput >= 0 && shiftOnly(bufferOutput);
        std::string own = unitOf(design.instanceName(i));
        int instanceUnit = own != "(top)" ? unitId(own) : 0;
        if (!instanceUnit)
            for (int p = 0; p < (int)cell->pins.size() && !instanceUnit; ++p)
                if (cell->pins[p].output && design.pinNets[i][p] >= 0) instanceUnit = netUnit[design.pinNets[i][p]];
        if (!instanceUnit) instanceUnit = unitId(own);
        for (int p = 0; p < (int)cell->pins.size(); ++p) {
            const CellPin& pin = cell->pins[p];
            int net = design.pinNets[i][p];

            uint64_t in = net >= 0 ? fanin[net] : 0, out = 0;
            if (pin.output) {
                out = net >= 0 ? fanout[net] : 0;
            } else {
                for (int gate : design.instanceGates[i]) {
                    const Gate& g = design.gates[gate];
                    for (int k = 0; k < g.inputCount; ++k) {
                        if (design.gateInputPins[g.firstInput + k] != p) continue;
                        if (g.kind == GateKind::Capture) {
                            if (captureData(g, k)) out |= domainBit(g.flop);
                        } else {
                            out |= fanout[g.output];
                        }
                    }
                }
            }
            int group = design.captureClocks;
            for (int c = design.captureClocks - 1; c >= 0; --c)
                if (out & (1ull << c)) group = c;
            if (group == design.captureClocks)
                for (int c = design.captureClocks - 1; c >= 0; --c)
                    if (in & (1ull << c)) group = c;

            bool isClock = clockPin[i][p] || (net >= 0 && clockNet[net]);
            bool isScan = (net >= 0 && scanEnableNet[net]) ||
                          ((cell->kind == CellKind::Flop || cell->kind == CellKind::ClockGate) &&
                           (pin.name == "SE" || (pin.name == "SI" && cell->kind == CellKind::Flop))) ||
                          lockup.count(i) || shiftBuffer;
            int free = net >= 0 ? constantOf(straps[net]) : -1;
            int held = net >= 0 ? constantOf(tap[net]) : -1;
            bool crossing = in && out && !(in & out & captureMask);

            for (int t = 0; t < 4; ++t) {
                Fault fault;
                fault.site = {i, p, net, pin.output, (FaultType)t};
                fault.group = group;
                fault.io = !in || !out;
                fault.clocks = in & out & captureMask;
                fault.unit = instanceUnit;
                fault.unknownFanIn = net >= 0 && unknownIn[net];
                bool transition = t < 2;
                int stuckValue = t == StuckAt1 ? 1 : 0;
                if (isClock) fault.structural = FaultClass::Clock;
                else if (isScan) fault.structural = FaultClass::Scan;
                else if (free >= 0 && (transition || stuckValue == free)) fault.structural = FaultClass::Tied;
                else if (held >= 0 && (transition || stuckValue == held)) fault.structural = FaultClass::Tap;
                else if (transition && crossing) fault.structural = FaultClass::Crossing;
                else fault.structural = FaultClass::NotDetected;
                fault.result = fault.structural;
                list.faults.push_back(fault);
            }
        }
    }
    return list;
}

// Every assignment of the cell's distinct input nets is tried, 64 to a word.
// A transition fault is tried with its net at the final value only, because
// frame 2 is the one frame in which the pin is held.
std::vector<int> localRedundant(const Design& design, const FaultList& list) {
    std::vector<int> proven;
    std::vector<int> firstFault(design.netlist.instances.size(), -1);
    for (int f = (int)list.faults.size() - 1; f >= 0; --f) firstFault[list.faults[f].site.instance] = f;

    for (int i = 0; i < (int)design.netlist.instances.size(); ++i) {
        const Cell* cell = design.cells[i];
        if (!cell || cell->kind != CellKind::Comb || firstFault[i] < 0) continue;

        // distinct nets on the input pins
        std::vector<int> netOfPin(cell->pins.size(), -1), distinct;
        bool shared = false;
        for (size_t p = 0; p < cell->pins.size(); ++p) {
            int net = design.pinNets[i][p];
            if (cell->pins[p].output || net == 0 || net == 1) continue;
            if (net < 0) net = -2 - (int)p;
            auto found = std::find(distinct.begin(), distinct.end(), net);
            if (found != distinct.end()) shared = true;
            else distinct.push_back(net);
            netOfPin[p] = (int)(std::find(distinct.begin(), distinct.end(), net) - distinct.begin());
        }
        if (!shared || distinct.size() > 16) continue;

        int variables = (int)distinct.size();
        long assignments = 1L << variables;
        auto hidden = [&](int pin, int netValue, int forced) {
            for (long base = 0; base < assignments; base += 64) {
                std::vector<Word> value(variables);
                uint64_t lanes = 0;
                for (int lane = 0; lane < 64 && base + lane < assignments; ++lane) {
                    long code = base + lane;
                    if (netValue >= 0 && (code >> netOfPin[pin] & 1) != netValue) continue;
                    lanes |= 1ull << lane;
                    for (int v = 0; v < variables; ++v) (code >> v & 1 ? value[v].one : value[v].zero) |= 1ull << lane;
                }
                if (!lanes) continue;
                for (int g : design.instanceGates[i]) {
                    const Gate& gate = design.gates[g];
                    if (gate.kind != GateKind::Comb) continue;
                    Word good[64], faulty[64];
                    for (int k = 0; k < gate.inputCount; ++k) {
                        int p = design.gateInputPins[gate.firstInput + k];
                        int net = p >= 0 ? design.pinNets[i][p] : -1;
                        Word w = net == 0 || net == 1 ? wordConst(net) : p >= 0 && netOfPin[p] >= 0 ? value[netOfPin[p]] : wordX();
                        good[k] = w;
                        faulty[k] = p == pin ? wordConst(forced) : w;
                    }
                    Word a = gate.main->run(good), b = gate.main->run(faulty);
                    if (((a.one ^ b.one) | (a.zero ^ b.zero)) & lanes) return false;
                }
            }
            return true;
        };

        for (int f = firstFault[i]; f < (int)list.faults.size() && list.faults[f].site.instance == i; ++f) {
            const Fault& fault = list.faults[f];
            int pin = fault.site.pin;
            if (fault.site.output || fault.structural != FaultClass::NotDetected || netOfPin[pin] < 0) continue;
            int net = design.pinNets[i][pin];
            if (net < 0) continue;
            int users = 0;
            for (size_t p = 0; p < cell->pins.size(); ++p)
                if (!cell->pins[p].output && design.pinNets[i][p] == net) ++users;
            if (users < 2) continue;
            bool redundant = false;
            switch (fault.site.type) {
                case SlowToRise: redundant = hidden(pin, 1, 0); break;
                case SlowToFall: redundant = hidden(pin, 0, 1); break;
                case StuckAt0: redundant = hidden(pin, -1, 0); break;
                case StuckAt1: redundant = hidden(pin, -1, 1); break;
            }
            if (redundant) proven.push_back(f);
        }
    }
    return proven;
}
