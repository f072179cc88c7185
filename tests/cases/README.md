# Test inputs

Inputs that the project writes itself for its tests go here. The testbench and the model generate their stimulus, so none is needed yet.
