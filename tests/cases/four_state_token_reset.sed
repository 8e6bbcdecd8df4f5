/unused_tokens <= 4'd0;/d
