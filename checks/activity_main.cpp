// Simulation driver with a SAIF activity window
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include VM_TOP_HEADER

// Verilator returns the match in a buffer that the next call reuses
static std::string plusarg(VerilatedContext* context, const char* name) {
    const char* match = context->commandArgsPlusMatch(name);
    if (!match || !*match) return "";
    return std::string(match + std::strlen(name) + 1);
}

int main(int argc, char** argv) {
    const auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const auto top = std::make_unique<VM_TOP>(context.get(), "TOP");

    // Read the window in ns, which the context counts in its time precision
    const std::string saif_file = plusarg(context.get(), "saif_file=");
    const std::string from_text = plusarg(context.get(), "saif_from_ns=");
    const std::string to_text = plusarg(context.get(), "saif_to_ns=");
    const double ticks_per_ns = 1e-9 / std::pow(10.0, context->timeprecision());
    uint64_t from = from_text.empty() ? 0 : static_cast<uint64_t>(std::atof(from_text.c_str()) * ticks_per_ns);
    const uint64_t to = to_text.empty() ? UINT64_MAX : static_cast<uint64_t>(std::atof(to_text.c_str()) * ticks_per_ns);
    const bool saif = !saif_file.empty();

    VerilatedSaifC trace;
    bool tracing = false;
    bool traced = false;
    if (saif) top->trace(&trace, 99);

    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();

        // Record activity inside the window only
        if (saif && !tracing && !traced && now >= from) {
            from = now;
            trace.open(saif_file.c_str());
            tracing = true;
            std::printf("activity: SAIF from %.1f ns\n", now / ticks_per_ns);
        }
        if (tracing && now > to) {
            trace.close();
            tracing = false;
            traced = true;
            std::printf("activity: SAIF to %.1f ns\n", now / ticks_per_ns);
        }
        // Count time from the window's start, so that SAIF's duration is the window's
        if (tracing) trace.dump(now - from);

        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    if (tracing) {
        trace.close();
        std::printf("activity: SAIF to %.1f ns (end of run)\n", context->time() / ticks_per_ns);
    }
    top->final();
    if (!context->gotFinish()) {
        std::printf("activity: the simulation ran out of events before $finish\n");
        return 1;
    }
    return 0;
}
