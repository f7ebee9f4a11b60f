// ============================================================================
// bay_layout.sv    word and field bounds of one buffer bay
// ============================================================================

module bay_layout (
    input  logic [2:0] bay,
    output logic [4:0] first_word,
    output logic [3:0] first_field,
    output logic [4:0] last_word,
    output logic [3:0] last_field,
    output logic [3:0] word_count
);

    // Bay b holds steps 64b to 64b+63 of a track region, ten to a word.
    always_comb begin
        case (bay)
            3'd1:    {first_word, first_field, last_word, last_field, word_count} = {5'd6,  4'd4, 5'd12, 4'd7, 4'd7};
            3'd2:    {first_word, first_field, last_word, last_field, word_count} = {5'd12, 4'd8, 5'd19, 4'd1, 4'd8};
            3'd3:    {first_word, first_field, last_word, last_field, word_count} = {5'd19, 4'd2, 5'd25, 4'd5, 4'd7};
            3'd4:    {first_word, first_field, last_word, last_field, word_count} = {5'd25, 4'd6, 5'd31, 4'd9, 4'd7};
            default: {first_word, first_field, last_word, last_field, word_count} = {5'd0,  4'd0, 5'd6,  4'd3, 4'd7};
        endcase
    end

endmodule
