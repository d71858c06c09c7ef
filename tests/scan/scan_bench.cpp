// Shift driver: scan_bench +cycles=N +trace=FILE [+verilator+seed+S +verilator+rand+reset+2]

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>

#include "Vscan_harness.h"
#include "verilated.h"

namespace {

const uint64_t half_period_ps = 5000;

// splitmix64, fixed start, so every seed shifts the same pattern
uint64_t next_word(uint64_t& state) {
    state += 0x9e3779b97f4a7c15ULL;
    uint64_t value = state;
    value = (value ^ (value >> 30)) * 0xbf58476d1ce4e5b9ULL;
    value = (value ^ (value >> 27)) * 0x94d049bb133111ebULL;
    return value ^ (value >> 31);
}

}  // namespace

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);

    // Copy each match at once: Verilator returns it in one shared buffer
    const std::string cycles_arg = context->commandArgsPlusMatch("cycles=");
    const std::string trace_arg = context->commandArgsPlusMatch("trace=");
    if (cycles_arg.empty() || trace_arg.empty()) {
        std::fprintf(stderr, "usage: scan_bench +cycles=N +trace=FILE\n");
        return 2;
    }
    const long cycles = std::atol(cycles_arg.c_str() + std::strlen("+cycles="));
    const std::string trace_path = trace_arg.substr(std::strlen("+trace="));
    FILE* trace = std::fopen(trace_path.c_str(), "w");
    if (!trace) {
        std::perror(trace_path.c_str());
        return 2;
    }

    auto harness = std::make_unique<Vscan_harness>(context.get());
    uint64_t pattern_state = 0x5ca9c4a1b2d3e4f5ULL;

    // Shift mode from the first edge on
    harness->scan_en = 1;
    harness->scan_in = 0;
    harness->clk = 1;
    harness->clk_axi = 1;
    harness->eval();

    // Both clocks fall and rise together
    for (long cycle = 0; cycle < cycles; ++cycle) {
        const uint32_t word = static_cast<uint32_t>(next_word(pattern_state));
        context->timeInc(half_period_ps);
        harness->clk = 0;
        harness->clk_axi = 0;
        harness->scan_in = word;
        harness->eval();

        // scan_out as the coming rising edge will see it
        std::fprintf(trace, "%08x %08x\n", word, harness->scan_out);

        context->timeInc(half_period_ps);
        harness->clk = 1;
        harness->clk_axi = 1;
        harness->eval();
    }

    harness->final();
    std::fclose(trace);
    return 0;
}
