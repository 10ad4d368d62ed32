# Supply pins of the cells added in this stage
global_connect
