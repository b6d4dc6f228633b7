#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>

#include "Vbethel_doa_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static double plusarg(VerilatedContext* context, const char* name, double fallback) {
    const std::string prefix = std::string(name) + "=";
    const char* match = context->commandArgsPlusMatch(prefix.c_str());
    if (!match || !*match) return fallback;
    return std::atof(match + 1 + prefix.size());
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vbethel_doa_tb>(context.get(), "bethel_doa_tb");

    const char* saif_match = context->commandArgsPlusMatch("saif=");
    const std::string saif = (saif_match && *saif_match) ? std::string(saif_match + 6) : "";
    // the SAIF covers [+saif_from_ns, +saif_to_ns), to the end when the second is 0
    // simulation time counts in the precision of --timescale 1ns/1ps
    const double per_ns = 1000.0;
    const uint64_t from = static_cast<uint64_t>(plusarg(context.get(), "saif_from_ns", 0.0) * per_ns);
    const double to_ns = plusarg(context.get(), "saif_to_ns", 0.0);
    const uint64_t to = to_ns > 0.0 ? static_cast<uint64_t>(to_ns * per_ns) : UINT64_MAX;

    VerilatedSaifC trace;
    if (!saif.empty()) top->trace(&trace, 99);
    bool tracing = false;
    bool done = false;
    uint64_t opened = 0;
    uint64_t closed = 0;

    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (!saif.empty() && !tracing && !done && now >= from && now < to) {
            trace.open(saif.c_str());
            tracing = true;
            opened = now;
        }
        if (tracing) {
            if (now >= to) {
                trace.dump(now);
                trace.close();
                tracing = false;
                done = true;
                closed = now;
            } else {
                trace.dump(now);
            }
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    if (tracing) {
        closed = context->time();
        trace.close();
    }
    top->final();
    if (!saif.empty()) {
        std::printf("SAIF_WINDOW %.3f %.3f\n", opened / per_ns, closed / per_ns);
    }
    return context->gotFinish() ? 0 : 3;
}
