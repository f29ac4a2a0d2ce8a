level,run,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),overflow,DRC count,area (um2),record
xbar_quadrant,partition flow,placement,+64.0,0,not run,not run,not run,11225,placement.rst
xbar_global,partition flow,placement,+22.0,0,not run,not run,not run,11672,placement.rst
xbar_top,port buffers left to repair,placement,+99.1,0,not run,not run,not run,1576,placement.rst
xbar_top,"port buffers kept, trace stages in regions",placement,-75.3,-5903.7,not run,not run,not run,1555,placement.rst
xbar_top,port buffers fixed at their pins,placement,-489.9,-42815.9,not run,not run,not run,not recorded,placement.rst
xbar_top,regions removed,placement,+123.8,0,not run,not run,not run,not recorded,placement.rst
xbar_top,trace stages fixed at their pins,placement,+22.1,0,not run,not run,not run,1572,placement.rst
