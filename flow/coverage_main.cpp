// Simulation main for line coverage
#include <memory>

#include "verilated.h"
#include "verilated_cov.h"
#include "Vsim.h"

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);

    // Return from $stop and $fatal instead of exiting, so that the coverage file of a failing
    // run is written too. The exit code still shows the failure.
    context->fatalOnError(false);
    const std::unique_ptr<Vsim> top{new Vsim{context.get(), ""}};

    // run until $finish, $stop or the last event
    while (!context->gotFinish()) {
        top->eval();
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }

    top->final();
    context->coveragep()->write();
    return context->gotError() ? 1 : 0;
}
