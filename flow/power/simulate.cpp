// Workload simulation with a SAIF window

#include <cstdlib>
#include <cstdio>
#include <memory>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

int main(int argc, char** argv) {
    const char* path = std::getenv("POWER_SAIF");
    const char* from_text = std::getenv("POWER_FROM_NS");
    const char* to_text = std::getenv("POWER_TO_NS");
    if (!path || !from_text || !to_text) {
        std::fprintf(stderr, "power: POWER_SAIF, POWER_FROM_NS and POWER_TO_NS must be set\n");
        return 2;
    }

    // Times are counted in the bench's precision of 1 ps
    const uint64_t from = static_cast<uint64_t>(std::atof(from_text) * 1000.0 + 0.5);
    const double to_ns = std::atof(to_text);
    const uint64_t to = to_ns > 0 ? static_cast<uint64_t>(to_ns * 1000.0 + 0.5) : UINT64_MAX;

    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vbench> top{new Vbench{context.get(), "TOP"}};
    VerilatedSaifC trace;
    top->trace(&trace, 99);
    bool open = false;
    bool closed = false;
    uint64_t opened_at = 0;
    uint64_t next_report = 50000000;

    // Run the bench and dump only inside the window
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (!open && !closed && now >= from) {
            trace.open(path);
            open = true;
            opened_at = now;
        }
        if (open && now >= to) {
            trace.dump(to);
            trace.close();
            open = false;
            closed = true;
            std::printf("power: window closed at %.3f ns\n", now / 1000.0);
        }
        if (open) trace.dump(now);
        if (now >= next_report) {
            std::printf("power: %.0f us simulated%s\n", now / 1e6, open ? ", tracing" : "");
            std::fflush(stdout);
            next_report += 50000000;
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    const uint64_t end = context->time();
    if (open) {
        trace.dump(end);
        trace.close();
        closed = true;
    }
    top->final();
    if (!closed) {
        std::fprintf(stderr, "power: the run ended at %.3f ns before the window opened\n", end / 1000.0);
        return 1;
    }
    std::printf("power: SAIF window %.3f to %.3f ns in %s\n", opened_at / 1000.0,
                (to == UINT64_MAX || to > end ? end : to) / 1000.0, path);
    return 0;
}
