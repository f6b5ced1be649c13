# takes out the spare group beside the front end, west of the FIFO, and its tie net
/^ *- spare_middle_8_[a-z0-9]* [A-Za-z0-9_]* + /d
/^ *- spare_middle_8_low /,/;$/d
