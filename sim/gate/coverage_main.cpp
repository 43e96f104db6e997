// =============================================================================
// coverage_main.cpp : testbench main that keeps coverage of failed runs
// =============================================================================
// The main that Verilator writes saves coverage only after a clean $finish.
// A failed check ends the run through $fatal, so the data is written from an
// exit callback as well, and a failed test still counts the lines it reached.

#include <memory>

#include "verilated.h"
#include "verilated_cov.h"
#include "Vtb_top.h"

static VerilatedContext* context_for_exit = nullptr;
static bool coverage_written = false;

static void write_coverage(void*) {
    if (context_for_exit && !coverage_written) {
        context_for_exit->coveragep()->write();
        coverage_written = true;
    }
}

int main(int argc, char** argv, char**) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->threads(1);
    context->commandArgs(argc, argv);
    context_for_exit = context.get();
    Verilated::addExitCb(write_coverage, nullptr);

    const std::unique_ptr<Vtb_top> top{new Vtb_top{context.get(), ""}};

    while (!context->gotFinish()) {
        top->eval();
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }

    top->final();
    write_coverage(nullptr);
    context->statsPrintSummary();
    return 0;
}
