# register arrays
# every array here is flip-flops, so it is mapped before synthesis can widen its write ports;
# widened, the rows of the fit's x and u arrays hold several elements each, and their flops lose
# the element names that the rtl check pairs them by
memory_collect
memory_map
