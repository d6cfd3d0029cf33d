s/\.enable      (pipe_active),/.enable      (1'b1),/
