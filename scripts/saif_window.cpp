// Run of the top-level testbench that records the activity of one window as SAIF:
// +saif_file=FILE +saif_from_ns=T0 +saif_to_ns=T1. Without +saif_file it runs to the end.
// The run stops once the window is written, and prints the ticks at which the trace
// opened and closed.
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vtroilite_mts_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static std::string plusarg(VerilatedContext* context, const char* name) {
    const std::string prefix = std::string("+") + name + "=";
    const std::string match = context->commandArgsPlusMatch(name);
    return match.rfind(prefix, 0) == 0 ? match.substr(prefix.size()) : "";
}

int main(int argc, char** argv) {
    const auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const auto top = std::make_unique<Vtroilite_mts_tb>(context.get(), "TOP");

    const std::string file = plusarg(context.get(), "saif_file");
    const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
    const uint64_t from = std::llround(std::atof(plusarg(context.get(), "saif_from_ns").c_str()) * ticks_per_ns);
    const uint64_t to = std::llround(std::atof(plusarg(context.get(), "saif_to_ns").c_str()) * ticks_per_ns);
    if (!file.empty() && to < from) {
        std::fprintf(stderr, "saif_window: the window ends before it starts\n");
        return 3;
    }

    std::unique_ptr<VerilatedSaifC> trace;
    bool recorded = false;
    while (!context->gotFinish() && !recorded) {
        top->eval();
        const uint64_t now = context->time();
        if (!file.empty() && !trace && now >= from) {
            trace = std::make_unique<VerilatedSaifC>();
            top->trace(trace.get(), 99);
            trace->open(file.c_str());
            std::printf("SAIF OPEN %llu\n", static_cast<unsigned long long>(now));
        }
        if (trace) {
            trace->dump(now);
            if (now >= to) {
                trace->close();
                trace.reset();
                recorded = true;
                std::printf("SAIF CLOSE %llu\n", static_cast<unsigned long long>(now));
                break;
            }
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    if (!recorded) top->final();
    if (!file.empty() && !recorded) {
        std::fprintf(stderr, "saif_window: the run ended before the window did\n");
        return 3;
    }
    return 0;
}
